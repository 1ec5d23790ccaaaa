module acq_regs_file (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hk_down,
  input  logic        port_request,
  input  logic        port_write,
  input  logic [15:0] port_address,
  input  logic [31:0] port_write_data,
  input  logic [31:0] batch_count,
  input  logic [7:0]  run_count,
  input  logic        locked,
  input  logic [7:0]  best_index,
  input  logic [7:0]  rival_index,
  input  logic        rival_found,
  input  logic [31:0] best_metric,
  input  logic [31:0] rival_metric,
  input  logic [31:0] event_count,
  input  logic [31:0] drop_count,
  input  logic        ho_valid,
  input  logic        table_ack,
  input  logic [31:0] table_data,
  output logic        file_acknowledge,
  output logic [31:0] file_read_data,
  output logic        run,
  output logic [4:0]  kp_shift,
  output logic [4:0]  kf_shift,
  output logic [15:0] window,
  output logic [4:0]  decay,
  output logic [31:0] f_center,
  output logic [31:0] f_step,
  output logic [15:0] timeout,
  output logic [7:0]  count_batches,
  output logic [3:0]  score_shift,
  output logic [31:0] margin,
  output logic [31:0] separation,
  output logic [7:0]  lock_batches,
  output logic        table_request,
  output logic [8:0]  table_address
);

  localparam logic [31:0] BLOCK_ID = 32'h4D41_4351;
  localparam logic [3:0] METAL_REVISION = 4'd1;

  typedef enum logic [2:0] {
    IDLE,
    CONFIRM,
    PERFORM,
    TABLE,
    DONE
  } file_state_t;

  file_state_t state;
  logic [1:0] confirm_count;
  logic abandoned;
  logic request_sync;
  logic access_write;
  logic [15:0] access_address;
  logic [31:0] access_write_data;
  logic table_access;
  logic [31:0] register_value;
  logic        capture_clk;
  logic        reply_clk;
  logic        register_load;
  logic        loop_register_clk;
  logic        score_register_clk;

  acq_sync u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .async_in (port_request),
    .sync_out (request_sync)
  );

  assign table_access = (access_address[15:10] == 6'd0) && (access_address[9] != access_address[8]);

  // read multiplexer
  always_comb begin
    register_value = 32'd0;
    case (access_address)
      16'h0000: register_value = BLOCK_ID;
      16'h0001: register_value = {31'd0, run};
      16'h0002: register_value = {16'd0, run_count, 5'd0, run, ho_valid, locked};
      16'h0003: register_value = batch_count;
      16'h0004: register_value = event_count;
      16'h0005: register_value = drop_count;
      16'h0006: register_value = {15'd0, rival_found, rival_index, best_index};
      16'h0007: register_value = best_metric;
      16'h0008: register_value = rival_metric;
      16'h0009: register_value = {28'd0, METAL_REVISION};
      16'h0010: register_value = {27'd0, kp_shift};
      16'h0011: register_value = {27'd0, kf_shift};
      16'h0012: register_value = {16'd0, window};
      16'h0013: register_value = {27'd0, decay};
      16'h0014: register_value = f_center;
      16'h0015: register_value = f_step;
      16'h0016: register_value = {16'd0, timeout};
      16'h0017: register_value = {24'd0, count_batches};
      16'h0018: register_value = {28'd0, score_shift};
      16'h0019: register_value = margin;
      16'h001A: register_value = separation;
      16'h001B: register_value = {24'd0, lock_batches};
      default: register_value = 32'd0;
    endcase
  end

  // access sequence
  // the captured access waits until hk_down has stayed low for two more cycles, so a
  // clk_hk reset that changed address or data under the capture is seen before anything
  // is written. A write therefore takes effect in full or not at all.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      confirm_count <= 2'd0;
    end else begin
      case (state)
        IDLE: begin
          if (request_sync && !hk_down) begin
            state <= CONFIRM;
            confirm_count <= 2'd0;
          end
        end
        CONFIRM: begin
          confirm_count <= confirm_count + 2'd1;
          if (hk_down) begin
            state <= IDLE;
          end else if (confirm_count == 2'd1) begin
            state <= PERFORM;
          end
        end
        PERFORM: begin
          if (hk_down) begin
            state <= IDLE;
          end else if (!access_write && table_access) begin
            state <= TABLE;
          end else begin
            state <= DONE;
          end
        end
        TABLE: begin
          if (!table_request && !table_ack) begin
            if (abandoned || hk_down) begin
              state <= IDLE;
            end else begin
              state <= DONE;
            end
          end
        end
        DONE: begin
          if (hk_down || !request_sync) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // capture, in the idle state when a request arrives
  acq_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (!rst_n | ((state == IDLE) & request_sync)),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_address <= 16'd0;
      access_write_data <= 32'd0;
    end else if (!hk_down) begin
      access_write <= port_write;
      access_address <= port_address;
      access_write_data <= port_write_data;
    end
  end

  // reply, from the access to its end
  acq_clock_gate u_reply_gate (
    .clk         (clk),
    .enable      (!rst_n | (state == PERFORM) | (state == TABLE) | (state == DONE)),
    .test_enable (scan_en),
    .gated_clk   (reply_clk)
  );

  always_ff @(posedge reply_clk or negedge rst_n) begin
    if (!rst_n) begin
      abandoned <= 1'b0;
      file_acknowledge <= 1'b0;
      file_read_data <= 32'd0;
      table_request <= 1'b0;
      table_address <= 9'd0;
    end else begin
      case (state)
        PERFORM: begin
          if (!hk_down && !access_write && table_access) begin
            abandoned <= 1'b0;
            table_request <= 1'b1;
            table_address <= {access_address[9], access_address[7:0]};
          end else if (!hk_down) begin
            file_acknowledge <= 1'b1;
            file_read_data <= access_write ? 32'd0 : register_value;
          end
        end
        TABLE: begin
          if (hk_down) begin
            abandoned <= 1'b1;
          end
          if (table_request && table_ack) begin
            table_request <= 1'b0;
            file_read_data <= table_data;
          end
          if (!table_request && !table_ack) begin
            if (!(abandoned || hk_down)) begin
              file_acknowledge <= 1'b1;
            end
          end
        end
        DONE: begin
          if (hk_down || !request_sync) begin
            file_acknowledge <= 1'b0;
          end
        end
        default: ;
      endcase
    end
  end

  // writable registers, two banks on one enable, so a write lands at one edge
  assign register_load = (state == PERFORM) & access_write;

  acq_clock_gate u_loop_register_gate (
    .clk         (clk),
    .enable      (!rst_n | register_load),
    .test_enable (scan_en),
    .gated_clk   (loop_register_clk)
  );

  acq_clock_gate u_score_register_gate (
    .clk         (clk),
    .enable      (!rst_n | register_load),
    .test_enable (scan_en),
    .gated_clk   (score_register_clk)
  );

  always_ff @(posedge loop_register_clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      kp_shift <= 5'd2;
      kf_shift <= 5'd20;
      window <= 16'h0800;
      decay <= 5'd5;
      f_center <= 32'h0041_8937;
      f_step <= 32'h0000_1000;
      timeout <= 16'h1000;
    end else if (!hk_down) begin
      case (access_address)
        16'h0001: run <= access_write_data[0];
        16'h0010: kp_shift <= access_write_data[4:0];
        16'h0011: kf_shift <= access_write_data[4:0];
        16'h0012: window <= access_write_data[15:0];
        16'h0013: decay <= access_write_data[4:0];
        16'h0014: f_center <= access_write_data;
        16'h0015: f_step <= access_write_data;
        16'h0016: timeout <= access_write_data[15:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge score_register_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_batches <= 8'd16;
      score_shift <= 4'd2;
      margin <= 32'h0100_0000;
      separation <= 32'h0000_3000;
      lock_batches <= 8'd4;
    end else if (!hk_down) begin
      case (access_address)
        16'h0017: count_batches <= access_write_data[7:0];
        16'h0018: score_shift <= access_write_data[3:0];
        16'h0019: margin <= access_write_data;
        16'h001A: separation <= access_write_data;
        16'h001B: lock_batches <= access_write_data[7:0];
        default: ;
      endcase
    end
  end

endmodule
