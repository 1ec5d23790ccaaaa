module acq_scorer #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        run,
  input  logic        rec_valid [LANES],
  input  logic [63:0] rec_data [LANES],
  input  logic [5:0]  rec_tag [LANES],
  input  logic [31:0] batch_last,
  input  logic [31:0] batch_elapsed,
  input  logic [3:0]  score_shift,
  input  logic [31:0] margin,
  input  logic [31:0] separation,
  input  logic [7:0]  lock_batches,
  input  logic        handover_ack,
  input  logic        handover_busy,
  input  logic        table_request,
  input  logic [8:0]  table_address,
  output logic        rec_ready [LANES],
  output logic        survivor_request,
  output logic [31:0] survivor_phase,
  output logic [31:0] survivor_freq,
  output logic [15:0] survivor_sig,
  output logic [15:0] survivor_bkg,
  output logic [7:0]  survivor_index,
  output logic [31:0] survivor_last,
  output logic [31:0] survivor_elapsed,
  output logic        table_ack,
  output logic [31:0] table_data,
  output logic [31:0] batch_count,
  output logic [7:0]  run_count,
  output logic        locked,
  output logic [7:0]  best_index,
  output logic [7:0]  rival_index,
  output logic        rival_found,
  output logic [31:0] best_metric,
  output logic [31:0] rival_metric
);

  localparam int LANE_BITS = (LANES > 1) ? $clog2(LANES) : 1;
  localparam int RECORDS_PER_LANE = 256 / LANES;
  localparam int COUNT_BITS = $clog2(RECORDS_PER_LANE);

  logic run_q;
  logic start;
  logic [3:0] guard_count;
  logic div4_ending;

  logic [LANES-1:0] valid_bits;
  logic [LANES-1:0] ready_bits;
  logic [LANE_BITS-1:0] grant_lane;
  logic mid_record;
  logic [COUNT_BITS-1:0] lane_count [LANES];
  logic [LANES-1:0] lane_done;
  logic [LANES-1:0] lane_at_last;
  logic [LANES-1:0] others_done;
  logic taken;
  logic [5:0] taken_tag;
  logic [63:0] taken_data;
  logic finishing;
  logic batch_complete;
  logic stay_mid;
  logic [LANES-1:0] eligible;
  logic [LANES-1:0] request_bits;
  logic [LANES-1:0] upper_mask;
  logic [LANES-1:0] upper_request;
  logic [LANES-1:0] fallback_bits;
  logic [LANES-1:0] upper_fallback;
  logic next_on;
  logic [LANE_BITS-1:0] next_lane;

  logic beat_valid;
  logic [5:0] beat_tag;
  logic [LANE_BITS-1:0] beat_lane;
  logic [63:0] beat_data;
  logic [7:0] beat_index;

  logic score_held;
  logic [7:0] score_index;
  logic [31:0] score_variance;
  logic [15:0] score_signal;
  logic [15:0] score_background;

  logic entry_valid;
  logic [7:0] entry_index;
  logic [31:0] entry_variance;
  logic [15:0] entry_signal;
  logic [15:0] entry_background;
  logic [31:0] entry_phase;
  logic [31:0] entry_frequency;
  logic entry_first;
  logic entry_last;
  logic entry_initial;
  logic [7:0] record_number;
  logic initial_batch;

  logic slot_is_read;
  logic read_edge;
  logic issue;
  logic memory_enable;
  logic memory_write;
  logic [7:0] memory_address;
  logic [63:0] write_word;
  logic [63:0] memory_read_data;
  logic [63:0] read_word;

  logic lookup_valid;
  logic [7:0] lookup_index;
  logic [31:0] lookup_variance;
  logic [15:0] lookup_signal;
  logic [15:0] lookup_background;
  logic [31:0] lookup_phase;
  logic [31:0] lookup_frequency;
  logic lookup_first;
  logic lookup_last;
  logic lookup_initial;

  logic update_valid;
  logic [7:0] update_index;
  logic [31:0] update_variance;
  logic [15:0] update_signal;
  logic [15:0] update_background;
  logic [31:0] update_phase;
  logic [31:0] update_frequency;
  logic update_first;
  logic update_last;
  logic update_initial;

  logic [3:0] shift_active;
  logic [31:0] separation_active;
  logic [31:0] margin_active;
  logic [7:0] lock_active;
  logic [3:0] effective_shift;
  logic [31:0] stored_metric;
  logic [31:0] smoothed_metric;
  logic [31:0] metric_next;

  logic [31:0] record_metric;
  logic [31:0] record_difference;
  logic [31:0] record_distance;
  logic separated;
  logic better_lead;
  logic better_challenger;

  logic [7:0] lead_index;
  logic [31:0] lead_metric;
  logic [31:0] lead_phase;
  logic [31:0] lead_frequency;
  logic [15:0] lead_signal;
  logic [15:0] lead_background;
  logic challenger_found;
  logic [7:0] challenger_index;
  logic [31:0] challenger_metric;
  logic previous_valid;
  logic [31:0] previous_frequency;

  logic decide_pending;
  logic [31:0] lead_difference;
  logic [31:0] lead_distance;
  logic lead_holds;
  logic [7:0] run_next;
  logic [7:0] lock_target;
  logic handover_idle;
  logic declare;
  logic survivor_pending;

  logic table_waiting;
  logic table_issue;
  logic [2:0] table_flight;
  logic table_ready;
  logic table_idle;

  // gated banks
  logic loop_beat;
  logic score_beat;
  logic score_clk;
  logic entry_clk;
  logic entry_loop_clk;
  logic lookup_clk;
  logic lookup_loop_clk;
  logic update_clk;
  logic update_loop_clk;
  logic write_word_clk;
  logic read_issued;
  logic read_word_clk;
  logic parameters_clk;
  logic lead_clk;
  logic challenger_clk;
  logic decision_clk;
  logic count_clk;
  logic survivor_clk;
  logic survivor_time_clk;
  logic table_data_clk;

  // start of an acquisition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q <= 1'b0;
    end else begin
      run_q <= run;
    end
  end

  assign start = run && !run_q;

  // records still buffered in the lanes at a start are stale, so no beat is taken until
  // the lanes have seen their own start and flushed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guard_count <= 4'd0;
    end else if (start) begin
      guard_count <= 4'hF;
    end else if (guard_count != 4'd0) begin
      guard_count <= guard_count - 4'd1;
    end
  end

  // every domain leaves reset on a clk_div4 edge, so this toggle is high in each clk_div2
  // cycle that ends at a clk_div4 edge. Handshakes toward clk_div4 change only in those cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      div4_ending <= 1'b1;
    end else begin
      div4_ending <= !div4_ending;
    end
  end

  // beat taken this cycle
  always_comb begin
    taken_tag = 6'd0;
    taken_data = 64'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      valid_bits[lane] = rec_valid[lane];
      ready_bits[lane] = rec_ready[lane];
      taken_tag = taken_tag | (rec_tag[lane] & {6{rec_ready[lane]}});
      taken_data = taken_data | (rec_data[lane] & {64{rec_ready[lane]}});
    end
    taken = |(valid_bits & ready_bits);
  end

  assign finishing = taken && taken_tag[0];
  assign stay_mid = (taken && !taken_tag[0]) || (mid_record && !taken);

  // records per lane and batch
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_at_last[lane] = (lane_count[lane] == COUNT_BITS'(RECORDS_PER_LANE - 1));
      others_done[lane] = 1'b1;
      for (int other = 0; other < LANES; other++) begin
        if (other != lane) begin
          others_done[lane] = others_done[lane] && lane_done[other];
        end
      end
    end
  end

  assign batch_complete = finishing && |(ready_bits & lane_at_last & others_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_done <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_count[lane] <= '0;
      end
    end else if (start) begin
      lane_done <= '0;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_count[lane] <= '0;
      end
    end else if (finishing) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (ready_bits[lane]) begin
          if (lane_at_last[lane]) begin
            lane_count[lane] <= '0;
          end else begin
            lane_count[lane] <= lane_count[lane] + 1'b1;
          end
        end
      end
      if (batch_complete) begin
        lane_done <= '0;
      end else begin
        lane_done <= lane_done | (ready_bits & lane_at_last);
      end
    end
  end

  // round robin over the lanes, a record at a time
  // a lane that owes its last record of the batch is not granted again after it, so records
  // of two batches never mix even when the lanes drift apart
  assign eligible = batch_complete ? '1 : ~lane_done & ~(ready_bits & lane_at_last);
  assign request_bits = valid_bits & eligible;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      upper_mask[lane] = (lane > int'(grant_lane));
    end
  end

  assign upper_request = request_bits & upper_mask;
  assign fallback_bits = eligible;
  assign upper_fallback = fallback_bits & upper_mask;

  always_comb begin
    next_on = 1'b0;
    next_lane = grant_lane;
    if (stay_mid) begin
      next_on = 1'b1;
    end else if (|upper_request) begin
      next_on = 1'b1;
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if (upper_request[lane]) begin
          next_lane = LANE_BITS'(lane);
        end
      end
    end else if (|request_bits) begin
      next_on = 1'b1;
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if (request_bits[lane]) begin
          next_lane = LANE_BITS'(lane);
        end
      end
    end else if (eligible[grant_lane]) begin
      next_on = 1'b1;
    end else if (|upper_fallback) begin
      next_on = 1'b1;
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if (upper_fallback[lane]) begin
          next_lane = LANE_BITS'(lane);
        end
      end
    end else if (|fallback_bits) begin
      next_on = 1'b1;
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        if (fallback_bits[lane]) begin
          next_lane = LANE_BITS'(lane);
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_lane <= '0;
      mid_record <= 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        rec_ready[lane] <= 1'b0;
      end
    end else if (start || guard_count != 4'd0) begin
      mid_record <= 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        rec_ready[lane] <= 1'b0;
      end
    end else begin
      grant_lane <= next_lane;
      mid_record <= stay_mid;
      for (int lane = 0; lane < LANES; lane++) begin
        rec_ready[lane] <= next_on && (next_lane == LANE_BITS'(lane));
      end
    end
  end

  // beat capture
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_tag <= 6'd0;
      beat_lane <= '0;
      beat_data <= 64'd0;
    end else begin
      beat_valid <= taken && !start;
      beat_tag <= taken_tag;
      beat_lane <= grant_lane;
      beat_data <= taken_data;
    end
  end

  assign beat_index = 8'(int'(beat_tag[5:3]) * 4 * LANES + int'(beat_lane) * 4 + int'(beat_tag[2:1]));

  // record assembly
  assign loop_beat = beat_valid && beat_tag[0] && !start;
  assign score_beat = beat_valid && !beat_tag[0] && !start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_held <= 1'b0;
    end else if (start) begin
      score_held <= 1'b0;
    end else if (beat_valid) begin
      score_held <= !beat_tag[0];
    end
  end

  acq_clock_gate u_score_gate (
    .clk         (clk),
    .enable      (!rst_n | score_beat),
    .test_enable (scan_en),
    .gated_clk   (score_clk)
  );

  always_ff @(posedge score_clk or negedge rst_n) begin
    if (!rst_n) begin
      score_index <= 8'd0;
      score_variance <= 32'd0;
      score_signal <= 16'd0;
      score_background <= 16'd0;
    end else begin
      score_index <= beat_index;
      score_variance <= beat_data[63:32];
      score_signal <= beat_data[31:16];
      score_background <= beat_data[15:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= 1'b0;
    end else if (start) begin
      entry_valid <= 1'b0;
    end else if (beat_valid && beat_tag[0]) begin
      entry_valid <= 1'b1;
    end else if (issue) begin
      entry_valid <= 1'b0;
    end
  end

  acq_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (!rst_n | loop_beat),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_index <= 8'd0;
      entry_variance <= 32'd0;
      entry_signal <= 16'd0;
      entry_background <= 16'd0;
      entry_first <= 1'b0;
      entry_last <= 1'b0;
      entry_initial <= 1'b0;
    end else begin
      entry_index <= score_index;
      entry_variance <= score_variance;
      entry_signal <= score_signal;
      entry_background <= score_background;
      entry_first <= (record_number == 8'd0);
      entry_last <= (record_number == 8'd255);
      entry_initial <= initial_batch;
    end
  end

  acq_clock_gate u_entry_loop_gate (
    .clk         (clk),
    .enable      (!rst_n | start | loop_beat),
    .test_enable (scan_en),
    .gated_clk   (entry_loop_clk)
  );

  always_ff @(posedge entry_loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_phase <= 32'd0;
      entry_frequency <= 32'd0;
      record_number <= 8'd0;
      initial_batch <= 1'b1;
    end else if (start) begin
      record_number <= 8'd0;
      initial_batch <= 1'b1;
    end else begin
      entry_phase <= beat_data[63:32];
      entry_frequency <= beat_data[31:0];
      record_number <= record_number + 8'd1;
      if (record_number == 8'd255) begin
        initial_batch <= 1'b0;
      end
    end
  end

  // score table slots
  // cycles alternate between read and write slots, a record reads in one and writes back
  // three cycles later, so one record every two cycles keeps the table busy without conflict
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_is_read <= 1'b0;
    end else begin
      slot_is_read <= !slot_is_read;
    end
  end

  assign read_edge = !slot_is_read;
  assign issue = read_edge && entry_valid;
  assign table_issue = table_waiting && (read_edge ? !entry_valid : !update_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      memory_address <= 8'd0;
    end else if (read_edge) begin
      memory_enable <= entry_valid || table_waiting;
      memory_write <= 1'b0;
      memory_address <= entry_valid ? entry_index : table_address[8:1];
    end else begin
      memory_enable <= update_valid || table_waiting;
      memory_write <= update_valid;
      memory_address <= update_valid ? update_index : table_address[8:1];
    end
  end

  acq_clock_gate u_write_word_gate (
    .clk         (clk),
    .enable      (!rst_n | (!read_edge & update_valid)),
    .test_enable (scan_en),
    .gated_clk   (write_word_clk)
  );

  always_ff @(posedge write_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_word <= 64'd0;
    end else begin
      write_word <= {metric_next, update_signal, update_background};
    end
  end

  acq_sram_score u_score_table (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (write_word),
    .read_data  (memory_read_data)
  );

  // read data are taken in the cycle after each read, the only cycle in which the metric or
  // a table read takes them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= memory_enable && !memory_write;
    end
  end

  acq_clock_gate u_read_word_gate (
    .clk         (clk),
    .enable      (!rst_n | read_issued),
    .test_enable (scan_en),
    .gated_clk   (read_word_clk)
  );

  always_ff @(posedge read_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= 64'd0;
    end else begin
      read_word <= memory_read_data;
    end
  end

  // record pipeline, advancing at read slots
  // a stage's record is read only while its valid flag is set, so it loads only with a record
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      update_valid <= 1'b0;
    end else if (start) begin
      lookup_valid <= 1'b0;
      update_valid <= 1'b0;
    end else if (read_edge) begin
      lookup_valid <= entry_valid;
      update_valid <= lookup_valid;
    end
  end

  acq_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      (!rst_n | (read_edge & entry_valid)),
    .test_enable (scan_en),
    .gated_clk   (lookup_clk)
  );

  acq_clock_gate u_lookup_loop_gate (
    .clk         (clk),
    .enable      (!rst_n | (read_edge & entry_valid)),
    .test_enable (scan_en),
    .gated_clk   (lookup_loop_clk)
  );

  acq_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (!rst_n | (read_edge & lookup_valid)),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  acq_clock_gate u_update_loop_gate (
    .clk         (clk),
    .enable      (!rst_n | (read_edge & lookup_valid)),
    .test_enable (scan_en),
    .gated_clk   (update_loop_clk)
  );

  always_ff @(posedge lookup_clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_index <= 8'd0;
      lookup_variance <= 32'd0;
      lookup_signal <= 16'd0;
      lookup_background <= 16'd0;
      lookup_first <= 1'b0;
      lookup_last <= 1'b0;
      lookup_initial <= 1'b0;
    end else begin
      lookup_index <= entry_index;
      lookup_variance <= entry_variance;
      lookup_signal <= entry_signal;
      lookup_background <= entry_background;
      lookup_first <= entry_first;
      lookup_last <= entry_last;
      lookup_initial <= entry_initial;
    end
  end

  always_ff @(posedge lookup_loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_phase <= 32'd0;
      lookup_frequency <= 32'd0;
    end else begin
      lookup_phase <= entry_phase;
      lookup_frequency <= entry_frequency;
    end
  end

  always_ff @(posedge update_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_index <= 8'd0;
      update_variance <= 32'd0;
      update_signal <= 16'd0;
      update_background <= 16'd0;
      update_first <= 1'b0;
      update_last <= 1'b0;
      update_initial <= 1'b0;
    end else begin
      update_index <= lookup_index;
      update_variance <= lookup_variance;
      update_signal <= lookup_signal;
      update_background <= lookup_background;
      update_first <= lookup_first;
      update_last <= lookup_last;
      update_initial <= lookup_initial;
    end
  end

  always_ff @(posedge update_loop_clk or negedge rst_n) begin
    if (!rst_n) begin
      update_phase <= 32'd0;
      update_frequency <= 32'd0;
    end else begin
      update_phase <= lookup_phase;
      update_frequency <= lookup_frequency;
    end
  end

  // parameters sampled with the first record of a batch
  acq_clock_gate u_parameters_gate (
    .clk         (clk),
    .enable      (!rst_n | (!read_edge & update_valid & update_first)),
    .test_enable (scan_en),
    .gated_clk   (parameters_clk)
  );

  always_ff @(posedge parameters_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_active <= 4'd0;
      separation_active <= 32'd0;
      margin_active <= 32'd0;
      lock_active <= 8'd0;
    end else begin
      shift_active <= score_shift;
      separation_active <= separation;
      margin_active <= margin;
      lock_active <= lock_batches;
    end
  end

  // smoothed metric
  assign effective_shift = update_first ? score_shift : shift_active;
  assign stored_metric = read_word[63:32];
  assign smoothed_metric = stored_metric - (stored_metric >> effective_shift) + (update_variance >> effective_shift);
  assign metric_next = update_initial ? update_variance : smoothed_metric;

  // ranking, in the write slot of the record
  assign record_metric = write_word[63:32];
  assign record_difference = update_frequency - previous_frequency;
  assign record_distance = record_difference[31] ? (32'd0 - record_difference) : record_difference;
  assign separated = previous_valid && (record_distance > separation_active);

  assign better_lead = update_first
    || (record_metric < lead_metric)
    || ((record_metric == lead_metric) && (update_index < lead_index));

  assign better_challenger = separated
    && (update_first
      || !challenger_found
      || (record_metric < challenger_metric)
      || ((record_metric == challenger_metric) && (update_index < challenger_index)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide_pending <= 1'b0;
    end else if (start) begin
      decide_pending <= 1'b0;
    end else if (read_edge && update_valid) begin
      decide_pending <= update_last;
    end else begin
      decide_pending <= 1'b0;
    end
  end

  acq_clock_gate u_lead_gate (
    .clk         (clk),
    .enable      (!rst_n | (read_edge & update_valid & !start)),
    .test_enable (scan_en),
    .gated_clk   (lead_clk)
  );

  acq_clock_gate u_challenger_gate (
    .clk         (clk),
    .enable      (!rst_n | (read_edge & update_valid & !start)),
    .test_enable (scan_en),
    .gated_clk   (challenger_clk)
  );

  always_ff @(posedge lead_clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_index <= 8'd0;
      lead_metric <= 32'd0;
      lead_phase <= 32'd0;
      lead_signal <= 16'd0;
      lead_background <= 16'd0;
    end else if (better_lead) begin
      lead_index <= update_index;
      lead_metric <= record_metric;
      lead_phase <= update_phase;
      lead_signal <= update_signal;
      lead_background <= update_background;
    end
  end

  always_ff @(posedge challenger_clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_frequency <= 32'd0;
      challenger_found <= 1'b0;
      challenger_index <= 8'd0;
      challenger_metric <= 32'd0;
    end else begin
      if (better_lead) begin
        lead_frequency <= update_frequency;
      end
      if (update_first) begin
        challenger_found <= separated;
      end else if (separated) begin
        challenger_found <= 1'b1;
      end
      if (better_challenger) begin
        challenger_index <= update_index;
        challenger_metric <= record_metric;
      end
    end
  end

  // batch end decision
  assign lead_difference = lead_frequency - previous_frequency;
  assign lead_distance = lead_difference[31] ? (32'd0 - lead_difference) : lead_difference;
  assign lead_holds = previous_valid
    && (lead_distance <= separation_active)
    && (!challenger_found || ((challenger_metric - lead_metric) >= margin_active));
  assign run_next = !lead_holds ? 8'd0 : (run_count == 8'hFF) ? 8'hFF : run_count + 8'd1;
  assign lock_target = (lock_active == 8'd0) ? 8'd1 : lock_active;
  assign handover_idle = !handover_busy && !handover_ack && !survivor_request && !survivor_pending;
  assign declare = (run_next >= lock_target) && handover_idle;

  acq_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (!rst_n | start | decide_pending),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
      run_count <= 8'd0;
      locked <= 1'b0;
      batch_count <= 32'd0;
    end else if (start) begin
      previous_valid <= 1'b0;
      run_count <= 8'd0;
      locked <= 1'b0;
      batch_count <= 32'd0;
    end else begin
      previous_valid <= 1'b1;
      run_count <= declare ? 8'd0 : run_next;
      if (declare) begin
        locked <= 1'b1;
      end
      if (batch_count != 32'hFFFF_FFFF) begin
        batch_count <= batch_count + 32'd1;
      end
    end
  end

  acq_clock_gate u_decision_gate (
    .clk         (clk),
    .enable      (!rst_n | (decide_pending & !start)),
    .test_enable (scan_en),
    .gated_clk   (decision_clk)
  );

  always_ff @(posedge decision_clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_frequency <= 32'd0;
      best_index <= 8'd0;
      best_metric <= 32'd0;
      rival_found <= 1'b0;
      rival_index <= 8'd0;
      rival_metric <= 32'd0;
    end else begin
      previous_frequency <= lead_frequency;
      best_index <= lead_index;
      best_metric <= lead_metric;
      rival_found <= challenger_found;
      rival_index <= challenger_found ? challenger_index : 8'd0;
      rival_metric <= challenger_found ? challenger_metric : 32'hFFFF_FFFF;
    end
  end

  // survivor handshake, which a start does not interrupt
  // the record loads in a decision cycle in which a survivor is declared
  acq_clock_gate u_survivor_gate (
    .clk         (clk),
    .enable      (!rst_n | decide_pending),
    .test_enable (scan_en),
    .gated_clk   (survivor_clk)
  );

  acq_clock_gate u_survivor_time_gate (
    .clk         (clk),
    .enable      (!rst_n | decide_pending),
    .test_enable (scan_en),
    .gated_clk   (survivor_time_clk)
  );

  always_ff @(posedge survivor_clk or negedge rst_n) begin
    if (!rst_n) begin
      survivor_phase <= 32'd0;
      survivor_freq <= 32'd0;
      survivor_sig <= 16'd0;
      survivor_bkg <= 16'd0;
      survivor_index <= 8'd0;
    end else if (declare && !start) begin
      survivor_phase <= lead_phase;
      survivor_freq <= lead_frequency;
      survivor_sig <= lead_signal;
      survivor_bkg <= lead_background;
      survivor_index <= lead_index;
    end
  end

  always_ff @(posedge survivor_time_clk or negedge rst_n) begin
    if (!rst_n) begin
      survivor_last <= 32'd0;
      survivor_elapsed <= 32'd0;
    end else if (declare && !start) begin
      survivor_last <= batch_last;
      survivor_elapsed <= batch_elapsed;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      survivor_pending <= 1'b0;
      survivor_request <= 1'b0;
    end else begin
      if (decide_pending && declare && !start) begin
        survivor_pending <= 1'b1;
      end else if (survivor_pending && div4_ending && !handover_ack) begin
        survivor_pending <= 1'b0;
        survivor_request <= 1'b1;
      end else if (survivor_request && handover_ack && div4_ending) begin
        survivor_request <= 1'b0;
      end
    end
  end

  // score table reads for the register file
  assign table_idle = !table_waiting && !table_ack && !table_ready && (table_flight == 3'd0);

  acq_clock_gate u_table_data_gate (
    .clk         (clk),
    .enable      (!rst_n | table_flight[2]),
    .test_enable (scan_en),
    .gated_clk   (table_data_clk)
  );

  always_ff @(posedge table_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      table_data <= 32'd0;
    end else begin
      table_data <= table_address[0] ? read_word[31:0] : read_word[63:32];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_waiting <= 1'b0;
      table_flight <= 3'd0;
      table_ready <= 1'b0;
      table_ack <= 1'b0;
    end else begin
      table_flight <= {table_flight[1:0], table_issue};
      if (table_issue) begin
        table_waiting <= 1'b0;
      end else if (table_idle && table_request) begin
        table_waiting <= 1'b1;
      end
      if (table_flight[2]) begin
        table_ready <= 1'b1;
      end else if (table_ready && div4_ending) begin
        table_ready <= 1'b0;
        table_ack <= 1'b1;
      end else if (table_ack && !table_request && div4_ending) begin
        table_ack <= 1'b0;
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

  loop_follows_score : assert property (@(posedge clk) disable iff (!rst_n || scan_en || checks_off)
    (beat_valid && beat_tag[0]) |-> (score_held && (beat_index == score_index)));

  entry_free : assert property (@(posedge clk) disable iff (!rst_n || scan_en || checks_off)
    (beat_valid && beat_tag[0]) |-> (!entry_valid || issue));

  beat_order : assert property (@(posedge clk) disable iff (!rst_n || scan_en || checks_off)
    taken |-> (taken_tag[0] == mid_record));

  for (genvar lane = 0; lane < LANES; lane++) begin : g_hold_check
    beat_held : assert property (@(posedge clk) disable iff (!rst_n || scan_en || checks_off)
      (rec_valid[lane] && !rec_ready[lane] && !start && (guard_count == 4'd0))
        |=> (rec_valid[lane] || (guard_count != 4'd0)));
  end
`endif

endmodule
