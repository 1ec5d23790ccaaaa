`timescale 1ns / 1ps

module tb_gate_handover (
  input logic       clk,
  input logic       rst_n,
  input logic       scan_en,
  input logic       survivor_request,
  input logic       computing,
  input logic [2:0] gate_enable
);

  import tb_gate_tally::*;

  localparam string NAME [3] = '{"u_serial_gate", "u_result_gate", "u_take_gate"};
  localparam int REGISTERS [3] = '{102, 64, 92};

  initial begin
    for (int gate = 0; gate < 3; gate++) begin
      declare(HANDOVER_BASE + gate, {"u_handover.", NAME[gate]}, REGISTERS[gate]);
    end
  end

  logic [2:0] gate_open;

  assign gate_open = gate_enable & {3{!scan_en}};

  bit     reset_seen = 1'b0;
  longint cycle;

  // the record is taken while the scorer requests it and computed in the 32 cycles after
  always @(posedge clk or negedge rst_n) begin : edge_checks
    if (!rst_n) begin
      cycle = 0;
      reset_seen = 1'b1;
    end else if (reset_seen) begin
      cycle++;
      for (int gate = 0; gate < 3; gate++) begin
        open_gate(HANDOVER_BASE + gate, SPINE, gate_open[gate]);
      end
      expect_open(HANDOVER, NAME[0], cycle, gate_open[0], survivor_request || computing);
      expect_open(HANDOVER, NAME[1], cycle, gate_open[1], survivor_request || computing);
      expect_open(HANDOVER, NAME[2], cycle, gate_open[2], survivor_request);
    end
  end

endmodule
