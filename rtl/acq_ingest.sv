module acq_ingest (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run,
  input  logic [15:0] timeout,
  input  logic        ts_valid,
  input  logic [31:0] ts_data,
  input  logic [3:0]  started_count,
  input  logic [3:0]  freed_count,
  output logic        event_write,
  output logic [8:0]  event_write_address,
  output logic [31:0] event_write_data,
  output logic [3:0]  closed_count,
  output logic [6:0]  batch_length [8],
  output logic [31:0] event_count,
  output logic [31:0] drop_count
);

  logic        run_previous;
  logic        start;
  logic        arrival_valid;
  logic [31:0] arrival_data;
  logic        open_valid;
  logic [5:0]  open_count;
  logic [15:0] open_age;
  logic [3:0]  held_count;
  logic        ring_full;
  logic        batch_waiting;
  logic        take;
  logic        drop;
  logic        accept;
  logic [5:0]  write_index;
  logic [6:0]  write_length;
  logic        timed_out;
  logic        close;
  logic [6:0]  close_length;
  logic        event_clk;

  // acquisition start
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_previous <= 1'b0;
    end else begin
      run_previous <= run;
    end
  end

  assign start = run && !run_previous;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
      arrival_data <= 32'd0;
    end else begin
      arrival_valid <= ts_valid;
      arrival_data <= ts_data;
    end
  end

  // run_previous is run as sampled with the arrival, so an event counts only if run was
  // high on the edge that took it
  assign take = arrival_valid && run_previous;

  // slot ring
  assign held_count = closed_count - freed_count;
  assign ring_full = (held_count == 4'd8);
  assign batch_waiting = (closed_count != started_count);

  assign drop = take && !open_valid && ring_full;
  assign accept = take && !drop;
  assign write_index = open_valid ? open_count : 6'd0;
  assign write_length = {1'b0, write_index} + 7'd1;

  // batch closing
  assign timed_out = open_valid && (timeout != 16'd0) && (open_age >= timeout) && !batch_waiting;
  assign close = (accept && (write_index == 6'd63)) || timed_out;
  assign close_length = accept ? write_length : {1'b0, open_count};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
      open_count <= 6'd0;
      closed_count <= 4'd0;
    end else if (start) begin
      open_valid <= 1'b0;
      open_count <= 6'd0;
      closed_count <= 4'd0;
    end else if (close) begin
      open_valid <= 1'b0;
      open_count <= 6'd0;
      closed_count <= closed_count + 4'd1;
    end else if (accept) begin
      open_valid <= 1'b1;
      open_count <= write_length[5:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_age <= 16'd0;
    end else if (start) begin
      open_age <= 16'd0;
    end else if (accept && !open_valid) begin
      open_age <= 16'd1;
    end else if (open_valid && (open_age != 16'hFFFF)) begin
      open_age <= open_age + 16'd1;
    end
  end

  for (genvar slot = 0; slot < 8; slot++) begin : g_length
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        batch_length[slot] <= 7'd0;
      end else if (close && !start && (closed_count[2:0] == 3'(slot))) begin
        batch_length[slot] <= close_length;
      end
    end
  end

  // buffer write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_write <= 1'b0;
    end else begin
      event_write <= accept;
    end
  end

  // every event written or dropped is one taken
  acq_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (!rst_n | start | take),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_write_address <= 9'd0;
      event_write_data <= 32'd0;
    end else if (accept) begin
      event_write_address <= {closed_count[2:0], write_index};
      event_write_data <= arrival_data;
    end
  end

  // counters
  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_count <= 32'd0;
      drop_count <= 32'd0;
    end else if (start) begin
      event_count <= 32'd0;
      drop_count <= 32'd0;
    end else begin
      if (accept && (event_count != 32'hFFFF_FFFF)) begin
        event_count <= event_count + 32'd1;
      end
      if (drop && (drop_count != 32'hFFFF_FFFF)) begin
        drop_count <= drop_count + 32'd1;
      end
    end
  end

endmodule
