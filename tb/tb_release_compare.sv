`timescale 1ns / 1ps

module tb_release_compare;

  localparam int LANES = 8;
  localparam int REPORT_LIMIT = 20;

  tb_mulloway_acq bench ();

  // release 2.1 on the same pins
  base_mulloway_acq reference (
    .ts_valid      (bench.dut.ts_valid),
    .ts_data       (bench.dut.ts_data),
    .ts_div2_phase (),
    .ho_valid      (),
    .ho_phase      (),
    .ho_freq       (),
    .ho_sig_rate   (),
    .ho_bkg_rate   (),
    .ho_index      (),
    .ho_ready      (bench.dut.ho_ready),
    .ho_div4_phase (),
    .hk_req        (bench.dut.hk_req),
    .hk_we         (bench.dut.hk_we),
    .hk_addr       (bench.dut.hk_addr),
    .hk_wdata      (bench.dut.hk_wdata),
    .hk_ack        (),
    .hk_rdata      (),
    .clk_core      (bench.dut.clk_core),
    .clk_hk        (bench.dut.clk_hk),
    .scan_clk      (bench.dut.scan_clk),
    .core_rst_n    (bench.dut.core_rst_n),
    .hk_rst_n      (bench.dut.hk_rst_n),
    .test_mode     (bench.dut.test_mode),
    .scan_en       (bench.dut.scan_en),
    .scan_in       (bench.dut.scan_in),
    .scan_out      ()
  );

  longint core_edges = 0;
  longint hk_edges = 0;
  longint compared = 0;
  longint differences = 0;
  longint valid_compared = 0;
  longint unknown_in_base = 0;

  // before the first reset release, a register of release 2.1 that the reset has not yet
  // reached may still be unknown where its gated counterpart of release 2.2 took its reset
  // value through a gate open in reset
  bit released = 1'b0;

  always @(posedge bench.dut.u_clocks.rst_n) begin
    released = 1'b1;
  end

  function automatic void differ(input string name, input string released, input string base);
    differences++;
    if (differences <= REPORT_LIMIT) begin
      $error("%s: %s, release 2.1 %s, at clk_core edge %0d", name, released, base, core_edges);
    end
  endfunction

  // a register or port equal in every cycle
`define SAME(path) \
  compared++; \
  if (bench.dut.path !== reference.path) begin \
    if (!released && $isunknown(reference.path)) unknown_in_base++; \
    else differ(`"path`", $sformatf("%h", bench.dut.path), $sformatf("%h", reference.path)); \
  end

  // a register equal while its valid flag of release 2.2 is set
`define SAME_WHILE(flag, path) \
  if (bench.dut.flag === 1'b1) begin \
    valid_compared++; \
    if (bench.dut.path !== reference.path) differ(`"path`", $sformatf("%h", bench.dut.path), $sformatf("%h", reference.path)); \
  end

  // the same for a register of one lane
`define LANE_SAME(path) \
  compared++; \
  if (bench.dut.g_lane[lane].u_lane.path !== reference.g_lane[lane].u_lane.path) begin \
    if (!released && $isunknown(reference.g_lane[lane].u_lane.path)) unknown_in_base++; \
    else differ($sformatf("lane %0d %s", lane, `"path`"), $sformatf("%h", bench.dut.g_lane[lane].u_lane.path), \
                $sformatf("%h", reference.g_lane[lane].u_lane.path)); \
  end

`define LANE_SAME_WHILE(flag, path) \
  if (bench.dut.g_lane[lane].u_lane.flag === 1'b1) begin \
    valid_compared++; \
    if (bench.dut.g_lane[lane].u_lane.path !== reference.g_lane[lane].u_lane.path) \
      differ($sformatf("lane %0d %s", lane, `"path`"), $sformatf("%h", bench.dut.g_lane[lane].u_lane.path), \
             $sformatf("%h", reference.g_lane[lane].u_lane.path)); \
  end

  // ports and registers are taken between edges, in the middle of each clock's cycle
  always @(negedge bench.dut.u_clocks.core_clk) begin : core_ports
    core_edges++;
    `SAME(ts_div2_phase)
    `SAME(ho_valid)
    `SAME(ho_phase)
    `SAME(ho_freq)
    `SAME(ho_sig_rate)
    `SAME(ho_bkg_rate)
    `SAME(ho_index)
    `SAME(ho_div4_phase)
    `SAME(scan_out)
  end

  always @(negedge bench.dut.clk_hk) begin : hk_ports
    hk_edges++;
    `SAME(hk_ack)
    `SAME(hk_rdata)
    `SAME(u_regs.u_port.hk_rdata)
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always @(negedge bench.dut.u_clocks.core_clk) begin : lane_registers
      // a and b stages
      `LANE_SAME(kind_a)
      `LANE_SAME(delta_a)
      `LANE_SAME(clear_a)
      `LANE_SAME(pass_first_a)
      `LANE_SAME(pass_end_a)
      `LANE_SAME(group_a)
      `LANE_SAME(batch_first_a)
      `LANE_SAME(negative_b)
      `LANE_SAME(one_low_b)
      `LANE_SAME(two_low_b)
      `LANE_SAME(one_high_b)
      `LANE_SAME(two_high_b)
      `LANE_SAME(event_b)
      `LANE_SAME(clear_b)
      `LANE_SAME(pass_first_b)
      `LANE_SAME(pass_end_b)
      `LANE_SAME(group_b)

      // state memory port
      `LANE_SAME(memory_enable)
      `LANE_SAME(read_valid_1)
      `LANE_SAME(read_valid_2)
      `LANE_SAME(read_valid_3)
      `LANE_SAME_WHILE(memory_enable, memory_write)
      `LANE_SAME_WHILE(memory_enable, memory_address)
      `LANE_SAME_WHILE(read_valid_1, read_step_1)
      `LANE_SAME_WHILE(read_valid_2, read_step_2)
      `LANE_SAME_WHILE(read_valid_3, read_step_3)
      `LANE_SAME_WHILE(read_valid_3, read_word)

      // access control
      `LANE_SAME(writeback_pending)
      `LANE_SAME(writeback_group)
      `LANE_SAME(prefetch_pending)
      `LANE_SAME(prefetch_group)
      `LANE_SAME(fresh)
      `LANE_SAME(access_busy)
      `LANE_SAME(access_write)
      `LANE_SAME(access_seed)
      `LANE_SAME(access_group)
      `LANE_SAME(access_step)
      `LANE_SAME(filling_group)

      // square, record control and seed control
      `LANE_SAME(u_update.square_u4)
      `LANE_SAME(u_records.pending)
      `LANE_SAME(u_records.index)
      `LANE_SAME(u_records.group)
      `LANE_SAME(u_records.flush_pending)
      `LANE_SAME(u_records.rec_valid)
      `LANE_SAME(u_seed.loading)
      `LANE_SAME(u_seed.steps_left)
      `LANE_SAME(u_seed.ready)
      `LANE_SAME(u_seed.slot)
      `LANE_SAME(u_seed.group)
    end
  end

  always @(negedge bench.dut.u_clocks.core_clk) begin : sequencer_registers
    // batch, fetch and span
    `SAME(u_sequencer.batches_started)
    `SAME(u_sequencer.batch_number)
    `SAME(u_sequencer.divide_divisor)
    `SAME(u_sequencer.window_ready)
    `SAME(u_sequencer.window_open)
    `SAME(u_sequencer.fetch_slot)
    `SAME(u_sequencer.fetch_last_index)
    `SAME(u_sequencer.fetch_window)
    `SAME(u_sequencer.fetch_active)
    `SAME(u_sequencer.fetch_index)
    `SAME(u_sequencer.fetch_group)
    `SAME(u_sequencer.batches_freed)
    `SAME(u_sequencer.span)
    `SAME(u_sequencer.window_elapsed)
    `SAME(u_sequencer.batch_last)
    `SAME(u_sequencer.batch_elapsed)
    `SAME(u_sequencer.batch_base)
    `SAME(u_sequencer.first_timestamp)
    `SAME(u_sequencer.current_last)
    `SAME(u_sequencer.base_valid)
    `SAME(u_sequencer.any_batch)
    `SAME(u_sequencer.span_window)

    // event path and root word
    `SAME(u_sequencer.previous_timestamp)
    `SAME(u_sequencer.pending_delta)
    `SAME(u_sequencer.pending_first)
    `SAME(u_sequencer.pending_last)
    `SAME(u_sequencer.pending_group)
    `SAME(u_sequencer.pending_count_clear)
    `SAME(u_sequencer.pending_batch_first)
    `SAME(u_sequencer.capture_data)
    `SAME(u_sequencer.capture_first)
    `SAME(u_sequencer.capture_last)
    `SAME(u_sequencer.capture_group)
    `SAME(u_sequencer.capture_count_clear)
    `SAME(u_sequencer.root_kind)
    `SAME(u_sequencer.root_delta)
    `SAME(u_sequencer.root_count_clear)
    `SAME(u_sequencer.root_pass_first)
    `SAME(u_sequencer.root_pass_end)
    `SAME(u_sequencer.root_batch_first)
    `SAME(u_sequencer.root_group)
    `SAME(u_sequencer.pass_open)
    `SAME(u_sequencer.events_done)
    `SAME(u_sequencer.word_count)
    `SAME(u_sequencer.predict_sent)
    `SAME(u_sequencer.event_address)
    `SAME(u_sequencer.read_first)
    `SAME(u_sequencer.read_last)
    `SAME(u_sequencer.read_group)
    `SAME(u_sequencer.read_count_clear)
  end

  // the scorer's read word is read in the clk_div2 cycle after read_issued
  logic read_word_valid = 1'b0;

  always @(posedge bench.dut.u_scorer.clk) begin
    read_word_valid <= bench.dut.u_scorer.read_issued;
  end

  always @(negedge bench.dut.u_clocks.core_clk) begin : scorer_registers
    // survivor and decision
    `SAME(u_scorer.survivor_phase)
    `SAME(u_scorer.survivor_freq)
    `SAME(u_scorer.survivor_sig)
    `SAME(u_scorer.survivor_bkg)
    `SAME(u_scorer.survivor_index)
    `SAME(u_scorer.survivor_last)
    `SAME(u_scorer.survivor_elapsed)
    `SAME(u_scorer.lead_index)
    `SAME(u_scorer.lead_metric)
    `SAME(u_scorer.lead_phase)
    `SAME(u_scorer.lead_signal)
    `SAME(u_scorer.lead_background)
    `SAME(u_scorer.lead_frequency)
    `SAME(u_scorer.challenger_found)
    `SAME(u_scorer.challenger_index)
    `SAME(u_scorer.challenger_metric)
    `SAME(u_scorer.previous_frequency)
    `SAME(u_scorer.best_index)
    `SAME(u_scorer.best_metric)
    `SAME(u_scorer.rival_found)
    `SAME(u_scorer.rival_index)
    `SAME(u_scorer.rival_metric)
    `SAME(u_scorer.previous_valid)
    `SAME(u_scorer.run_count)
    `SAME(u_scorer.locked)
    `SAME(u_scorer.batch_count)

    // entry and score beats
    `SAME(u_scorer.entry_index)
    `SAME(u_scorer.entry_variance)
    `SAME(u_scorer.entry_signal)
    `SAME(u_scorer.entry_background)
    `SAME(u_scorer.entry_first)
    `SAME(u_scorer.entry_last)
    `SAME(u_scorer.entry_initial)
    `SAME(u_scorer.entry_phase)
    `SAME(u_scorer.entry_frequency)
    `SAME(u_scorer.record_number)
    `SAME(u_scorer.initial_batch)
    `SAME(u_scorer.score_index)
    `SAME(u_scorer.score_variance)
    `SAME(u_scorer.score_signal)
    `SAME(u_scorer.score_background)

    // lookup and update stages
    `SAME_WHILE(u_scorer.lookup_valid, u_scorer.lookup_index)
    `SAME_WHILE(u_scorer.lookup_valid, u_scorer.lookup_variance)
    `SAME_WHILE(u_scorer.lookup_valid, u_scorer.lookup_signal)
    `SAME_WHILE(u_scorer.lookup_valid, u_scorer.lookup_background)
    `SAME_WHILE(u_scorer.lookup_valid, u_scorer.lookup_first)
    `SAME_WHILE(u_scorer.lookup_valid, u_scorer.lookup_last)
    `SAME_WHILE(u_scorer.lookup_valid, u_scorer.lookup_initial)
    `SAME_WHILE(u_scorer.lookup_valid, u_scorer.lookup_phase)
    `SAME_WHILE(u_scorer.lookup_valid, u_scorer.lookup_frequency)
    `SAME_WHILE(u_scorer.update_valid, u_scorer.update_index)
    `SAME_WHILE(u_scorer.update_valid, u_scorer.update_variance)
    `SAME_WHILE(u_scorer.update_valid, u_scorer.update_signal)
    `SAME_WHILE(u_scorer.update_valid, u_scorer.update_background)
    `SAME_WHILE(u_scorer.update_valid, u_scorer.update_first)
    `SAME_WHILE(u_scorer.update_valid, u_scorer.update_last)
    `SAME_WHILE(u_scorer.update_valid, u_scorer.update_initial)
    `SAME_WHILE(u_scorer.update_valid, u_scorer.update_phase)
    `SAME_WHILE(u_scorer.update_valid, u_scorer.update_frequency)

    // score table words and parameters
    `SAME(u_scorer.write_word)
    // a register port read of the table takes the read word of its own read
    if ((bench.dut.u_scorer.table_flight[2] === 1'b1) && !read_word_valid) begin
      differences++;
      $error("u_scorer.table_flight[2] is set without a table read in the cycle before, at clk_core edge %0d",
             core_edges);
    end
    if (read_word_valid) begin
      `SAME(u_scorer.read_word)
    end
    `SAME(u_scorer.shift_active)
    `SAME(u_scorer.separation_active)
    `SAME(u_scorer.margin_active)
    `SAME(u_scorer.lock_active)
    `SAME(u_scorer.table_data)
  end

  always @(negedge bench.dut.u_clocks.core_clk) begin : other_registers
    // ingest
    `SAME(u_ingest.event_count)
    `SAME(u_ingest.drop_count)
    `SAME(u_ingest.event_write_address)
    `SAME(u_ingest.event_write_data)

    // handover
    `SAME(u_handover.multiplicand)
    `SAME(u_handover.multiplier)
    `SAME(u_handover.remainder)
    `SAME(u_handover.step)
    `SAME(u_handover.computing)
    `SAME(u_handover.ho_phase)
    `SAME(u_handover.ho_sig_rate)
    `SAME(u_handover.ho_bkg_rate)
    `SAME(u_handover.elapsed)
    `SAME(u_handover.background_count)
    `SAME(u_handover.ho_freq)
    `SAME(u_handover.ho_index)
    `SAME(u_handover.signal_zero)
    `SAME(u_handover.signal_full)
    `SAME(u_handover.background_zero)
    `SAME(u_handover.background_full)

    // register file
    `SAME(u_regs.u_file.run)
    `SAME(u_regs.u_file.kp_shift)
    `SAME(u_regs.u_file.kf_shift)
    `SAME(u_regs.u_file.window)
    `SAME(u_regs.u_file.decay)
    `SAME(u_regs.u_file.f_center)
    `SAME(u_regs.u_file.f_step)
    `SAME(u_regs.u_file.timeout)
    `SAME(u_regs.u_file.count_batches)
    `SAME(u_regs.u_file.score_shift)
    `SAME(u_regs.u_file.margin)
    `SAME(u_regs.u_file.separation)
    `SAME(u_regs.u_file.lock_batches)
    `SAME(u_regs.u_file.access_write)
    `SAME(u_regs.u_file.access_address)
    `SAME(u_regs.u_file.access_write_data)
    `SAME(u_regs.u_file.file_read_data)
    `SAME(u_regs.u_file.table_address)
    `SAME(u_regs.u_file.table_request)
    `SAME(u_regs.u_file.abandoned)
    `SAME(u_regs.u_file.file_acknowledge)
  end

`undef SAME
`undef SAME_WHILE
`undef LANE_SAME
`undef LANE_SAME_WHILE

  // a run that compared nothing or stopped early fails
  final begin : summary
    $display("release compare: %0d clk_core and %0d clk_hk edges, %0d comparisons, %0d while valid, %0d differences, %0d unknown in release 2.1 before the first release",
             core_edges, hk_edges, compared, valid_compared, differences, unknown_in_base);
    if ((differences == 0) && (core_edges > 0) && (valid_compared > 0)) begin
      $display("RELEASE COMPARE PASS");
    end else begin
      $display("RELEASE COMPARE FAIL");
      $error("release compare: %0d differences", differences);
    end
  end

endmodule
