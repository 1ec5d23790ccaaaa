module acq_lane_records (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        flush,
  input  logic        div2_last,
  input  logic        rec_ready,

  input  logic        capture,
  input  logic [1:0]  capture_slot,
  input  logic [2:0]  capture_group,
  input  logic [63:0] capture_score,
  input  logic [63:0] capture_loop,

  input  logic [3:0]  read_step,
  output logic [31:0] read_word,

  output logic        rec_valid,
  output logic [63:0] rec_data,
  output logic [5:0]  rec_tag
);

  // one pass of records, beat 2k the score and beat 2k + 1 the loop state of slot k
  logic [63:0] score_beats [4];
  logic [63:0] loop_beats [4];
  logic [2:0]  group;
  logic [3:0]  pending;
  logic [2:0]  index;
  logic        flush_pending;
  logic        head_free;
  logic        head_load;
  logic        head_clk;
  logic [63:0] next_beat;
  logic        capture_last;
  logic        control_load;
  logic        control_clk;

  // one clock gate a slot, open in the cycle that captures the slot's record
  logic [3:0] slot_capture;
  logic [3:0] slot_clk;

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    assign slot_capture[slot] = capture && (capture_slot == 2'(slot));

    acq_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_capture[slot]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[slot])
    );

    logic [63:0] score_beat;
    logic [63:0] loop_beat;

    always_ff @(posedge slot_clk[slot] or negedge rst_n) begin
      if (!rst_n) begin
        score_beat <= 64'd0;
        loop_beat <= 64'd0;
      end else begin
        score_beat <= capture_score;
        loop_beat <= capture_loop;
      end
    end

    assign score_beats[slot] = score_beat;
    assign loop_beats[slot] = loop_beat;
  end

  // state words for the writeback: phase, frequency, variance, counts
  always_comb begin
    case (read_step[1:0])
      2'd0: read_word = loop_beats[read_step[3:2]][63:32];
      2'd1: read_word = loop_beats[read_step[3:2]][31:0];
      2'd2: read_word = score_beats[read_step[3:2]][63:32];
      default: read_word = score_beats[read_step[3:2]][31:0];
    endcase
  end

  // output register
  // the head changes only in a div2_last cycle, so the scorer sees each beat exactly once
  assign head_free = !rec_valid || rec_ready;
  assign next_beat = index[0] ? loop_beats[index[2:1]] : score_beats[index[2:1]];

  // control, loaded at a flush, at the capture of the last slot, and at a clk_div2 edge that
  // can present, take or flush a beat
  assign capture_last = capture && (capture_slot == 2'd3);
  assign control_load = flush
                     || capture_last
                     || (div2_last && flush_pending)
                     || (div2_last && head_free && (rec_valid || (pending != 4'd0)));

  acq_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (!rst_n | control_load),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else if (div2_last) begin
      if (flush || flush_pending) begin
        rec_valid <= 1'b0;
      end else if (head_free) begin
        rec_valid <= (pending != 4'd0);
      end
    end
  end

  assign head_load = div2_last && !flush && !flush_pending && head_free && (pending != 4'd0);

  acq_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_data <= 64'd0;
      rec_tag <= 6'd0;
    end else begin
      rec_data <= next_beat;
      rec_tag <= {group, index};
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      group <= 3'd0;
      pending <= 4'd0;
      index <= 3'd0;
      flush_pending <= 1'b0;
    end else if (flush) begin
      pending <= 4'd0;
      flush_pending <= !div2_last;
    end else begin
      if (div2_last) begin
        flush_pending <= 1'b0;
      end

      if (capture_last) begin
        group <= capture_group;
        pending <= 4'd8;
        index <= 3'd0;
      end else if (head_load) begin
        pending <= pending - 4'd1;
        index <= index + 3'd1;
      end
    end
  end

`ifndef SYNTHESIS
  // checks
  // a scan shift leaves any state, so the checks are off from a shift until the next reset
  bit checks_off;

  shift_seen : assert property (@(posedge scan_en) 1'b1) checks_off = 1'b1;

  reset_seen : assert property (@(negedge rst_n) 1'b1) checks_off = scan_en;

  shift_ended_in_reset : assert property (@(negedge scan_en) 1'b1) if (!rst_n) checks_off = 1'b0;

  no_overflow : assert property (@(posedge clk) disable iff (!rst_n || scan_en || checks_off)
    (capture && (capture_slot == 2'd0)) |-> (pending == 4'd0));
`endif

endmodule
