module acq_regs_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_down,
  input  logic        hk_req,
  input  logic        hk_we,
  input  logic [15:0] hk_addr,
  input  logic [31:0] hk_wdata,
  input  logic        file_acknowledge,
  input  logic [31:0] file_read_data,
  output logic        hk_ack,
  output logic [31:0] hk_rdata,
  output logic        port_request,
  output logic        port_write,
  output logic [15:0] port_address,
  output logic [31:0] port_write_data
);

  typedef enum logic [1:0] {
    IDLE,
    REQUEST,
    CONFIRM,
    DONE
  } port_state_t;

  port_state_t state;
  logic [1:0] confirm_count;
  logic acknowledge_sync;
  logic read_data_clk;

  acq_sync u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (file_acknowledge),
    .sync_out (acknowledge_sync)
  );

  // read data, taken when the acknowledge arrives
  acq_clock_gate u_read_data_gate (
    .clk         (clk),
    .enable      (!rst_n | ((state == REQUEST) & acknowledge_sync)),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      hk_rdata <= 32'd0;
    end else if (!core_down) begin
      hk_rdata <= file_read_data;
    end
  end

  // four-phase handshake toward the register file
  // read data are taken when the acknowledge arrives, but hk_ack waits until core_down has
  // stayed low for two more cycles. A core reset that cut the acknowledge short or cleared
  // the read data under it is seen by then, and the access is dropped.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      confirm_count <= 2'd0;
      hk_ack <= 1'b0;
      port_request <= 1'b0;
      port_write <= 1'b0;
      port_address <= 16'd0;
      port_write_data <= 32'd0;
    end else if (core_down) begin
      state <= IDLE;
      hk_ack <= 1'b0;
      port_request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (hk_req && !acknowledge_sync) begin
            state <= REQUEST;
            port_request <= 1'b1;
            port_write <= hk_we;
            port_address <= hk_addr;
            port_write_data <= hk_wdata;
          end
        end
        REQUEST: begin
          if (acknowledge_sync) begin
            state <= CONFIRM;
            confirm_count <= 2'd0;
            port_request <= 1'b0;
          end
        end
        CONFIRM: begin
          confirm_count <= confirm_count + 2'd1;
          if (confirm_count == 2'd2) begin
            state <= DONE;
            hk_ack <= 1'b1;
          end
        end
        DONE: begin
          if (!hk_req && !acknowledge_sync) begin
            state <= IDLE;
            hk_ack <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
