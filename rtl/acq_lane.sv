module acq_lane #(
  parameter int LANE_INDEX = 0
) (
  input  logic        clk,
  input  logic        common_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        lane_start,
  input  logic [31:0] lane_f_center,
  input  logic [31:0] lane_f_step,
  input  logic        word_first,
  input  logic [1:0]  word_kind,
  input  logic [15:0] word_delta,
  input  logic        word_count_clear,
  input  logic        word_pass_first,
  input  logic        word_pass_end,
  input  logic [2:0]  word_group,
  input  logic        word_batch_first,
  input  logic [4:0]  lane_kp_shift,
  input  logic [4:0]  lane_kf_shift,
  input  logic [15:0] lane_window,
  input  logic [4:0]  lane_decay,

  input  logic        div2_last,
  input  logic        rec_ready,
  output logic        rec_valid,
  output logic [63:0] rec_data,
  output logic [5:0]  rec_tag
);

  localparam logic [1:0] KIND_EVENT = 2'd1;
  localparam logic [1:0] KIND_PREDICT = 2'd2;

  // reset release
  // the common release is registered again in the lane, so the lane's reset net starts
  // inside its fence and the lane leaves reset one clk_core cycle after the spine; test
  // mode bypasses the register like the synchronizers
  logic release_q;
  logic rst_n;

  always_ff @(posedge clk or negedge common_rst_n) begin
    if (!common_rst_n) begin
      release_q <= 1'b0;
    end else begin
      release_q <= 1'b1;
    end
  end

  assign rst_n = test_mode ? common_rst_n : release_q;

  // word capture
  // the broadcast is registered once more here, and this copy also shows the next word's
  // pass_first to U4 while U4 still works on the current word
  logic        start_a;
  logic        first_a;
  logic [1:0]  kind_a;
  logic [15:0] delta_a;
  logic        clear_a;
  logic        pass_first_a;
  logic        pass_end_a;
  logic [2:0]  group_a;
  logic        batch_first_a;
  logic        stage_a_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_a <= 1'b0;
      first_a <= 1'b0;
    end else begin
      start_a <= lane_start;
      first_a <= word_first;
    end
  end

  // the leaf of the broadcast changes the word only in the cycle before its strobes
  // the gates of the lane are open in reset, so their registers see the reset's clock edges
  // like every other register
  acq_clock_gate u_stage_a_gate (
    .clk         (clk),
    .enable      (!rst_n | word_first | lane_start),
    .test_enable (scan_en),
    .gated_clk   (stage_a_clk)
  );

  always_ff @(posedge stage_a_clk or negedge rst_n) begin
    if (!rst_n) begin
      kind_a <= 2'd0;
      delta_a <= 16'd0;
      clear_a <= 1'b0;
      pass_first_a <= 1'b0;
      pass_end_a <= 1'b0;
      group_a <= 3'd0;
      batch_first_a <= 1'b0;
    end else begin
      kind_a <= word_kind;
      delta_a <= word_delta;
      clear_a <= word_count_clear;
      pass_first_a <= word_pass_first;
      pass_end_a <= word_pass_end;
      group_a <= word_group;
      batch_first_a <= word_batch_first;
    end
  end

  // word decode, one slot per cycle
  logic        event_a;
  logic        predict_a;
  logic [7:0]  negative_a;
  logic [8:0]  one_low_a;
  logic [8:0]  two_low_a;
  logic [8:0]  one_high_a;
  logic [8:0]  two_high_a;

  logic [1:0]  slot_b;
  logic        event_b;
  logic        clear_b;
  logic        pass_first_b;
  logic        pass_end_b;
  logic [2:0]  group_b;
  logic [7:0]  negative_b;
  logic [8:0]  one_low_b;
  logic [8:0]  two_low_b;
  logic [8:0]  one_high_b;
  logic [8:0]  two_high_b;
  logic        stage_b_clk;

  assign event_a = (kind_a == KIND_EVENT);
  assign predict_a = (kind_a == KIND_PREDICT);

  acq_lane_booth_encoder u_booth_encoder (
    .delta        (delta_a),
    .event_word   (event_a),
    .predict_word (predict_a),
    .negative     (negative_a),
    .one_low      (one_low_a),
    .two_low      (two_low_a),
    .one_high     (one_high_a),
    .two_high     (two_high_a)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_b <= 2'd3;
    end else begin
      slot_b <= first_a ? 2'd0 : slot_b + 2'd1;
    end
  end

  // the a stage changed at the edge before
  acq_clock_gate u_stage_b_gate (
    .clk         (clk),
    .enable      (!rst_n | first_a | start_a),
    .test_enable (scan_en),
    .gated_clk   (stage_b_clk)
  );

  always_ff @(posedge stage_b_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_b <= 1'b0;
      clear_b <= 1'b0;
      pass_first_b <= 1'b0;
      pass_end_b <= 1'b0;
      group_b <= 3'd0;
      negative_b <= 8'd0;
      one_low_b <= 9'd0;
      two_low_b <= 9'd0;
      one_high_b <= 9'd0;
      two_high_b <= 9'd0;
    end else begin
      event_b <= event_a;
      clear_b <= clear_a & event_a;
      pass_first_b <= pass_first_a;
      pass_end_b <= pass_end_a;
      group_b <= group_a;
      negative_b <= negative_a;
      one_low_b <= one_low_a;
      two_low_b <= two_low_a;
      one_high_b <= one_high_a;
      two_high_b <= two_high_a;
    end
  end

  // loop parameters
  // each copy changes when slot 0 of a batch's first word enters the stage that reads it
  logic        load_decay;
  logic        load_window;
  logic        load_gains;
  logic        decay_clk;
  logic        window_clk;
  logic        gains_clk;
  logic [4:0]  decay;
  logic [15:0] window;
  logic [4:0]  kp_shift;
  logic [4:0]  kf_shift;

  assign load_decay = first_a & batch_first_a;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_window <= 1'b0;
      load_gains <= 1'b0;
    end else begin
      load_window <= load_decay;
      load_gains <= load_window;
    end
  end

  acq_clock_gate u_decay_gate (
    .clk         (clk),
    .enable      (load_decay),
    .test_enable (scan_en),
    .gated_clk   (decay_clk)
  );

  acq_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (load_window),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  acq_clock_gate u_gains_gate (
    .clk         (clk),
    .enable      (load_gains),
    .test_enable (scan_en),
    .gated_clk   (gains_clk)
  );

  always_ff @(posedge decay_clk or negedge rst_n) begin
    if (!rst_n) begin
      decay <= 5'd0;
    end else begin
      decay <= lane_decay;
    end
  end

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= 16'd0;
    end else begin
      window <= lane_window;
    end
  end

  always_ff @(posedge gains_clk or negedge rst_n) begin
    if (!rst_n) begin
      kp_shift <= 5'd0;
      kf_shift <= 5'd0;
    end else begin
      kp_shift <= lane_kp_shift;
      kf_shift <= lane_kf_shift;
    end
  end

  // update pipeline
  logic        handover;
  logic [31:0] result_phase;
  logic [31:0] result_frequency;
  logic [31:0] result_variance;
  logic [15:0] result_signal;
  logic [15:0] result_background;
  logic [1:0]  result_slot;
  logic        result_pass_end;
  logic [2:0]  result_group;

  logic [31:0] prefetch_phase [4];
  logic [31:0] prefetch_frequency [4];
  logic [31:0] prefetch_variance [4];
  logic [31:0] prefetch_counts [4];
  logic [31:0] handover_counts;

  // U4 of the last word before a pass swaps the next group in, one slot per cycle
  assign handover = pass_first_a;
  assign handover_counts = prefetch_counts[result_slot];

  acq_lane_update u_update (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .booth_negative    (negative_b),
    .booth_one_low     (one_low_b),
    .booth_two_low     (two_low_b),
    .booth_one_high    (one_high_b),
    .booth_two_high    (two_high_b),
    .event_word        (event_b),
    .count_clear       (clear_b),
    .slot              (slot_b),
    .pass_end          (pass_end_b),
    .group             (group_b),
    .decay             (decay),
    .window            (window),
    .kp_shift          (kp_shift),
    .kf_shift          (kf_shift),
    .window_loaded     (load_gains),
    .load              (handover),
    .load_phase        (prefetch_phase[result_slot]),
    .load_frequency    (prefetch_frequency[result_slot]),
    .load_variance     (prefetch_variance[result_slot]),
    .load_signal       (handover_counts[31:16]),
    .load_background   (handover_counts[15:0]),
    .result_phase      (result_phase),
    .result_frequency  (result_frequency),
    .result_variance   (result_variance),
    .result_signal     (result_signal),
    .result_background (result_background),
    .result_slot       (result_slot),
    .result_pass_end   (result_pass_end),
    .result_group      (result_group)
  );

  // records
  // passes are recorded only after the first handover since the start, so that words of a
  // batch cut off by the start leave nothing behind
  logic        running;
  logic        capture;
  logic [3:0]  access_step;
  logic [31:0] writeback_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else if (start_a) begin
      running <= 1'b0;
    end else if (handover) begin
      running <= 1'b1;
    end
  end

  assign capture = running & result_pass_end;

  acq_lane_records u_records (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .flush         (start_a),
    .div2_last     (div2_last),
    .rec_ready     (rec_ready),
    .capture       (capture),
    .capture_slot  (result_slot),
    .capture_group (result_group),
    .capture_score ({result_variance, result_signal, result_background}),
    .capture_loop  ({result_phase, result_frequency}),
    .read_step     (access_step),
    .read_word     (writeback_word),
    .rec_valid     (rec_valid),
    .rec_data      (rec_data),
    .rec_tag       (rec_tag)
  );

  // seeds
  logic        seed_advance;
  logic [31:0] seed_frequency;
  logic        seed_ready;
  logic [2:0]  seed_group;

  acq_lane_seed #(
    .LANE_INDEX (LANE_INDEX)
  ) u_seed (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     (start_a),
    .f_center  (lane_f_center),
    .f_step    (lane_f_step),
    .advance   (seed_advance),
    .frequency (seed_frequency),
    .ready     (seed_ready),
    .group     (seed_group)
  );

  // state memory sequencing
  // after a pass ends, its group is written back from the record buffer, then the group
  // after the running one is read into the prefetch buffer, or seeded if it is fresh
  logic        writeback_request;
  logic        prefetch_request;
  logic        writeback_pending;
  logic [2:0]  writeback_group;
  logic        prefetch_pending;
  logic [2:0]  prefetch_group;
  logic [7:0]  fresh;
  logic        access_busy;
  logic        access_write;
  logic        access_seed;
  logic [2:0]  access_group;
  logic        access_last;
  logic        access_begin;
  logic        prefetch_ready;
  logic [2:0]  prefetch_ready_group;
  logic [2:0]  filling_group;
  logic        prefetch_done;
  logic        access_clk;

  assign writeback_request = capture && (result_slot == 2'd3);
  assign prefetch_request = pass_first_b && (slot_b == 2'd3);
  assign access_last = access_seed ? (access_step == 4'd3) : (access_step == 4'd15);
  assign access_begin = !access_busy
                     && (writeback_pending || (prefetch_pending && (seed_ready || !fresh[prefetch_group])));
  assign seed_advance = access_busy && access_seed;

  acq_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (!rst_n | start_a | access_busy | writeback_pending | prefetch_pending
                  | writeback_request | prefetch_request),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      writeback_pending <= 1'b0;
      writeback_group <= 3'd0;
      prefetch_pending <= 1'b0;
      prefetch_group <= 3'd0;
      fresh <= 8'hFF;
      access_busy <= 1'b0;
      access_write <= 1'b0;
      access_seed <= 1'b0;
      access_group <= 3'd0;
      access_step <= 4'd0;
    end else if (start_a) begin
      writeback_pending <= 1'b0;
      prefetch_pending <= 1'b1;
      prefetch_group <= 3'd0;
      fresh <= 8'hFF;
      access_busy <= 1'b0;
      access_step <= 4'd0;
    end else begin
      if (access_busy) begin
        access_step <= access_step + 4'd1;
        if (access_last) begin
          access_busy <= 1'b0;
        end
      end else if (access_begin) begin
        access_busy <= 1'b1;
        access_step <= 4'd0;
        if (writeback_pending) begin
          access_write <= 1'b1;
          access_seed <= 1'b0;
          access_group <= writeback_group;
          writeback_pending <= 1'b0;
        end else begin
          access_write <= 1'b0;
          access_seed <= fresh[prefetch_group];
          access_group <= prefetch_group;
          prefetch_pending <= 1'b0;
          fresh[prefetch_group] <= 1'b0;
        end
      end

      if (writeback_request) begin
        writeback_pending <= 1'b1;
        writeback_group <= result_group;
      end

      if (prefetch_request) begin
        prefetch_pending <= 1'b1;
        prefetch_group <= group_b + 3'd1;
      end
    end
  end

  // state memory port, every input and the read data registered at the macro
  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [31:0] memory_write_data;
  logic [31:0] memory_read_data;
  logic [31:0] read_word;
  logic        read_valid_1;
  logic        read_valid_2;
  logic        read_valid_3;
  logic [3:0]  read_step_1;
  logic [3:0]  read_step_2;
  logic [3:0]  read_step_3;
  logic        memory_port_clk;
  logic        read_word_clk;

  // the address, write flag and read steps are read only with their valid flags, so they
  // load only around an access and hold otherwise
  acq_clock_gate u_memory_port_gate (
    .clk         (clk),
    .enable      (!rst_n | (access_busy & !access_seed) | memory_enable | read_valid_2 | read_valid_3),
    .test_enable (scan_en),
    .gated_clk   (memory_port_clk)
  );

  always_ff @(posedge memory_port_clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      memory_address <= 8'd0;
    end else begin
      memory_enable <= access_busy && !access_seed && !start_a;
      memory_write <= access_write;
      memory_address <= {1'b0, access_group, access_step};
    end
  end

  // write data, loaded only while a group is written back
  logic write_data_load;
  logic write_data_clk;

  assign write_data_load = access_busy && access_write;

  acq_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (write_data_load),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_write_data <= 32'd0;
    end else begin
      memory_write_data <= writeback_word;
    end
  end

  acq_sram_state u_state_memory (
    .clk        (clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (memory_read_data)
  );

  always_ff @(posedge memory_port_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid_1 <= 1'b0;
      read_valid_2 <= 1'b0;
      read_valid_3 <= 1'b0;
      read_step_1 <= 4'd0;
      read_step_2 <= 4'd0;
      read_step_3 <= 4'd0;
    end else begin
      read_valid_1 <= access_busy && !access_write && !access_seed && !start_a;
      read_valid_2 <= read_valid_1 && !start_a;
      read_valid_3 <= read_valid_2 && !start_a;
      read_step_1 <= access_step;
      read_step_2 <= read_step_1;
      read_step_3 <= read_step_2;
    end
  end

  // read data, taken only in the cycle after a read and read only with read_valid_3
  acq_clock_gate u_read_word_gate (
    .clk         (clk),
    .enable      (!rst_n | read_valid_2),
    .test_enable (scan_en),
    .gated_clk   (read_word_clk)
  );

  always_ff @(posedge read_word_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= 32'd0;
    end else begin
      read_word <= memory_read_data;
    end
  end

  // prefetch buffer
  // one clock gate a word: a seed write fills the four words of one slot, a memory read one
  // word, and a seed write wins
  logic        seed_write;
  logic [31:0] prefetch_word;
  logic [31:0] prefetch_seed_word;
  logic [15:0] prefetch_load;
  logic [15:0] prefetch_clk;

  assign seed_write = access_busy && access_seed && !start_a;
  assign prefetch_word = seed_write ? 32'd0 : read_word;
  assign prefetch_seed_word = seed_write ? seed_frequency : read_word;

  for (genvar slot = 0; slot < 4; slot++) begin : g_prefetch_slot
    for (genvar kind = 0; kind < 4; kind++) begin : g_prefetch_word
      localparam int WORD = 4 * slot + kind;

      assign prefetch_load[WORD] = seed_write ? (access_step[1:0] == 2'(slot))
                                              : (read_valid_3 && (read_step_3 == 4'(WORD)));

      acq_clock_gate u_prefetch_gate (
        .clk         (clk),
        .enable      (prefetch_load[WORD]),
        .test_enable (scan_en),
        .gated_clk   (prefetch_clk[WORD])
      );
    end

    logic [31:0] phase_word;
    logic [31:0] frequency_word;
    logic [31:0] variance_word;
    logic [31:0] counts_word;

    assign prefetch_phase[slot] = phase_word;
    assign prefetch_frequency[slot] = frequency_word;
    assign prefetch_variance[slot] = variance_word;
    assign prefetch_counts[slot] = counts_word;

    always_ff @(posedge prefetch_clk[4 * slot] or negedge rst_n) begin
      if (!rst_n) begin
        phase_word <= 32'd0;
      end else begin
        phase_word <= prefetch_word;
      end
    end

    always_ff @(posedge prefetch_clk[4 * slot + 1] or negedge rst_n) begin
      if (!rst_n) begin
        frequency_word <= 32'd0;
      end else begin
        frequency_word <= prefetch_seed_word;
      end
    end

    always_ff @(posedge prefetch_clk[4 * slot + 2] or negedge rst_n) begin
      if (!rst_n) begin
        variance_word <= 32'd0;
      end else begin
        variance_word <= prefetch_word;
      end
    end

    always_ff @(posedge prefetch_clk[4 * slot + 3] or negedge rst_n) begin
      if (!rst_n) begin
        counts_word <= 32'd0;
      end else begin
        counts_word <= prefetch_word;
      end
    end
  end

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      filling_group <= 3'd0;
    end else if (access_begin && !writeback_pending) begin
      filling_group <= prefetch_group;
    end
  end

  assign prefetch_done = (seed_write && access_last) || (read_valid_3 && (read_step_3 == 4'd15));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_ready <= 1'b0;
      prefetch_ready_group <= 3'd0;
    end else if (start_a || prefetch_request) begin
      prefetch_ready <= 1'b0;
    end else if (prefetch_done) begin
      prefetch_ready <= 1'b1;
      prefetch_ready_group <= filling_group;
    end
  end

  // checks
  logic cadence_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cadence_seen <= 1'b0;
    end else if (first_a) begin
      cadence_seen <= 1'b1;
    end
  end

`ifndef SYNTHESIS
  // a scan shift leaves any state, so the checks are off from a shift until the next reset
  bit checks_off;

  shift_seen : assert property (@(posedge scan_en) 1'b1) checks_off = 1'b1;

  reset_seen : assert property (@(negedge rst_n) 1'b1) checks_off = scan_en;

  shift_ended_in_reset : assert property (@(negedge scan_en) 1'b1) if (!rst_n) checks_off = 1'b0;

  word_cadence : assert property (@(posedge clk) disable iff (!rst_n || scan_en || checks_off)
    cadence_seen |-> (first_a == (slot_b == 2'd3)));

  prefetch_in_pass : assert property (@(posedge clk) disable iff (!rst_n || scan_en || checks_off)
    (handover && (result_slot == 2'd0)) |-> (prefetch_ready && (prefetch_ready_group == group_a)));

  writeback_in_pass : assert property (@(posedge clk) disable iff (!rst_n || scan_en || checks_off)
    (capture && (result_slot == 2'd0)) |-> !(writeback_pending || (access_busy && access_write)));

  prefetch_taken : assert property (@(posedge clk) disable iff (!rst_n || scan_en || checks_off)
    prefetch_request |-> !(prefetch_pending || (access_busy && !access_write)));

  seed_order : assert property (@(posedge clk) disable iff (!rst_n || scan_en || checks_off)
    (access_begin && !writeback_pending && fresh[prefetch_group]) |-> (prefetch_group == seed_group));
`endif

endmodule
