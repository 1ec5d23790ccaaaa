module acq_lane_seed #(
  parameter int LANE_INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [31:0] f_center,
  input  logic [31:0] f_step,
  input  logic        advance,
  output logic [31:0] frequency,
  output logic        ready,
  output logic [2:0]  group
);

  // hypothesis h = 32 g + 4 LANE_INDEX + k is seeded at f_center + (h - 128) f_step, in the
  // order g = 0 to 7, k = 0 to 3
  localparam logic [2:0] LANE = 3'(LANE_INDEX);

  logic        loading;
  logic [2:0]  steps_left;
  logic [31:0] group_seed;
  logic [31:0] slot_seed;
  logic [1:0]  slot;
  logic [31:0] base;
  logic [31:0] addend;
  logic [31:0] group_seed_next;
  logic        group_seed_load;
  logic        slot_seed_load;
  logic        group_seed_clk;
  logic        slot_seed_clk;
  logic        control_load;
  logic        control_clk;

  // first f_center - 128 f_step, then LANE_INDEX steps of 4 f_step, then 32 f_step per group
  assign base = loading ? f_center : group_seed;

  always_comb begin
    if (loading) begin
      addend = ~(f_step << 7);
    end else if (!ready) begin
      addend = f_step << 2;
    end else begin
      addend = f_step << 5;
    end
  end

  assign group_seed_next = base + addend + 32'(loading);
  assign frequency = (slot == 2'd0) ? group_seed : slot_seed;

  // the counters move only at a start, while the lane offset is counted off and at a seed write
  assign control_load = start || loading || (!ready && (steps_left != 3'd0)) || advance;

  acq_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (!rst_n | control_load),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      loading <= 1'b0;
      steps_left <= 3'd0;
      ready <= 1'b0;
      slot <= 2'd0;
      group <= 3'd0;
    end else if (start) begin
      loading <= 1'b1;
      steps_left <= LANE;
      ready <= 1'b0;
      slot <= 2'd0;
      group <= 3'd0;
    end else if (loading) begin
      loading <= 1'b0;
      ready <= (steps_left == 3'd0);
    end else if (!ready) begin
      if (steps_left != 3'd0) begin
        steps_left <= steps_left - 3'd1;
        ready <= (steps_left == 3'd1);
      end
    end else if (advance) begin
      slot <= slot + 2'd1;
      if (slot == 2'd3) begin
        group <= group + 3'd1;
      end
    end
  end

  // seed registers
  // both hold through a start, and the group seed steps while the lane offset is counted
  // off and after the last slot of each group
  assign group_seed_load = !start
                        && (loading
                            || (!ready && (steps_left != 3'd0))
                            || (ready && advance && (slot == 2'd3)));
  assign slot_seed_load = !start && !loading && ready && advance;

  acq_clock_gate u_group_seed_gate (
    .clk         (clk),
    .enable      (group_seed_load),
    .test_enable (scan_en),
    .gated_clk   (group_seed_clk)
  );

  acq_clock_gate u_slot_seed_gate (
    .clk         (clk),
    .enable      (slot_seed_load),
    .test_enable (scan_en),
    .gated_clk   (slot_seed_clk)
  );

  always_ff @(posedge group_seed_clk or negedge rst_n) begin
    if (!rst_n) begin
      group_seed <= 32'd0;
    end else begin
      group_seed <= group_seed_next;
    end
  end

  always_ff @(posedge slot_seed_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_seed <= 32'd0;
    end else begin
      slot_seed <= frequency + f_step;
    end
  end

endmodule
