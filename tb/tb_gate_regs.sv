`timescale 1ns / 1ps

module tb_gate_regs (
  input logic       file_clk,
  input logic       file_rst_n,
  input logic       port_clk,
  input logic       port_rst_n,
  input logic       scan_en,
  input logic [2:0] file_state,
  input logic       access_write,
  input logic       request_sync,
  input logic [1:0] port_state,
  input logic       acknowledge_sync,
  input logic [3:0] file_enable,
  input logic       port_enable
);

  import tb_gate_tally::*;

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] PERFORM = 3'd2;
  localparam logic [2:0] TABLE = 3'd3;
  localparam logic [2:0] DONE = 3'd4;
  localparam logic [1:0] REQUEST = 2'd1;

  localparam string NAME [4] = '{"u_loop_register_gate", "u_score_register_gate", "u_capture_gate", "u_reply_gate"};
  localparam int REGISTERS [4] = '{112, 84, 49, 44};

  initial begin
    for (int gate = 0; gate < 4; gate++) begin
      declare(REGS_BASE + gate, {"u_regs.u_file.", NAME[gate]}, REGISTERS[gate]);
    end
    declare(REGS_BASE + 4, "u_regs.u_port.u_read_data_gate", 32);
  end

  logic [3:0] file_open;

  assign file_open = file_enable & {4{!scan_en}};

  bit     file_reset_seen = 1'b0;
  bit     port_reset_seen = 1'b0;
  longint file_cycle;
  longint port_cycle;

  // register file: a write in PERFORM, the capture of a request in IDLE, and the reply from
  // PERFORM to the end of the access
  always @(posedge file_clk or negedge file_rst_n) begin : file_checks
    if (!file_rst_n) begin
      file_cycle = 0;
      file_reset_seen = 1'b1;
    end else if (file_reset_seen) begin
      file_cycle++;
      for (int gate = 0; gate < 4; gate++) begin
        open_gate(REGS_BASE + gate, SPINE, file_open[gate]);
      end
      expect_open(REGISTER_FILE, NAME[0], file_cycle, file_open[0], (file_state == PERFORM) && access_write);
      expect_open(REGISTER_FILE, NAME[1], file_cycle, file_open[1], (file_state == PERFORM) && access_write);
      expect_open(REGISTER_FILE, NAME[2], file_cycle, file_open[2], (file_state == IDLE) && request_sync);
      expect_open(REGISTER_FILE, NAME[3], file_cycle, file_open[3],
                  (file_state == PERFORM) || (file_state == TABLE) || (file_state == DONE));
    end
  end

  // register port: read data as the acknowledge arrives
  always @(posedge port_clk or negedge port_rst_n) begin : port_checks
    if (!port_rst_n) begin
      port_cycle = 0;
      port_reset_seen = 1'b1;
    end else if (port_reset_seen) begin
      port_cycle++;
      open_gate(REGS_BASE + 4, -1, port_enable && !scan_en);
      expect_open(PORT_READ_DATA, "u_port.u_read_data_gate", port_cycle, port_enable && !scan_en,
                  (port_state == REQUEST) && acknowledge_sync);
    end
  end

endmodule
