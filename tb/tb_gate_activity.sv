`timescale 1ns / 1ps

module tb_gate_activity;

  import tb_gate_tally::*;

  tb_mulloway_acq bench ();

  // gate enables are taken at the gates' own pins
  bind acq_lane tb_gate_lane #(
    .LANE_INDEX (LANE_INDEX)
  ) u_gate_activity (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .start             (start_a),
    .word_first        (word_first),
    .word_pass_first   (word_pass_first),
    .word_pass_end     (word_pass_end),
    .word_batch_first  (word_batch_first),
    .div2_last         (div2_last),
    .rec_ready         (rec_ready),
    .rec_valid         (rec_valid),
    .memory_enable     (u_state_memory.enable),
    .memory_write      (u_state_memory.write),
    .memory_address    (u_state_memory.address),
    .slot_enable       ({u_records.g_slot[3].u_slot_gate.enable,
                         u_records.g_slot[2].u_slot_gate.enable,
                         u_records.g_slot[1].u_slot_gate.enable,
                         u_records.g_slot[0].u_slot_gate.enable}),
    .head_enable       (u_records.u_head_gate.enable),
    .prefetch_enable   ({g_prefetch_slot[3].g_prefetch_word[3].u_prefetch_gate.enable,
                         g_prefetch_slot[3].g_prefetch_word[2].u_prefetch_gate.enable,
                         g_prefetch_slot[3].g_prefetch_word[1].u_prefetch_gate.enable,
                         g_prefetch_slot[3].g_prefetch_word[0].u_prefetch_gate.enable,
                         g_prefetch_slot[2].g_prefetch_word[3].u_prefetch_gate.enable,
                         g_prefetch_slot[2].g_prefetch_word[2].u_prefetch_gate.enable,
                         g_prefetch_slot[2].g_prefetch_word[1].u_prefetch_gate.enable,
                         g_prefetch_slot[2].g_prefetch_word[0].u_prefetch_gate.enable,
                         g_prefetch_slot[1].g_prefetch_word[3].u_prefetch_gate.enable,
                         g_prefetch_slot[1].g_prefetch_word[2].u_prefetch_gate.enable,
                         g_prefetch_slot[1].g_prefetch_word[1].u_prefetch_gate.enable,
                         g_prefetch_slot[1].g_prefetch_word[0].u_prefetch_gate.enable,
                         g_prefetch_slot[0].g_prefetch_word[3].u_prefetch_gate.enable,
                         g_prefetch_slot[0].g_prefetch_word[2].u_prefetch_gate.enable,
                         g_prefetch_slot[0].g_prefetch_word[1].u_prefetch_gate.enable,
                         g_prefetch_slot[0].g_prefetch_word[0].u_prefetch_gate.enable}),
    .write_data_enable (u_write_data_gate.enable),
    .group_seed_enable (u_seed.u_group_seed_gate.enable),
    .slot_seed_enable  (u_seed.u_slot_seed_gate.enable),
    .decay_enable      (u_decay_gate.enable),
    .window_enable     (u_window_gate.enable),
    .gains_enable      (u_gains_gate.enable),
    .lane_start          (lane_start),
    .access_busy         (access_busy),
    .access_seed         (access_seed),
    .writeback_pending   (writeback_pending),
    .prefetch_pending    (prefetch_pending),
    .capture_last        (u_records.capture_last),
    .prefetch_request    (prefetch_request),
    .signal_hit          (u_update.signal_hit_u3),
    .background_hit      (u_update.background_hit_u3),
    .square              (u_update.square_u4),
    .next_square         (u_update.error_square),
    .window_loaded       (load_gains),
    .seed_loading        (u_seed.loading),
    .seed_ready          (u_seed.ready),
    .seed_steps_left     (u_seed.steps_left),
    .seed_advance        (seed_advance),
    .flush_pending       (u_records.flush_pending),
    .pending             (u_records.pending),
    .stage_a_enable      (u_stage_a_gate.enable),
    .stage_b_enable      (u_stage_b_gate.enable),
    .read_word_enable    (u_read_word_gate.enable),
    .memory_port_enable  (u_memory_port_gate.enable),
    .access_enable       (u_access_gate.enable),
    .square_enable       (u_update.u_square_gate.enable),
    .control_enable      (u_records.u_control_gate.enable),
    .seed_control_enable (u_seed.u_control_gate.enable)
  );

  bind acq_sequencer tb_gate_sequencer u_gate_activity (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .scan_en                  (scan_en),
    .run                      (run),
    .root_first               (root_first),
    .root_start               (root_start),
    .root_batch_first         (root_batch_first),
    .root_word                (root_word),
    .root_parameters          (root_parameters),
    .seeds_enable             (u_seeds_gate.enable),
    .parameters_enable        (u_parameters_gate.enable),
    .branch_word_enable       ({g_branch[3].u_word_gate.enable,
                                g_branch[2].u_word_gate.enable,
                                g_branch[1].u_word_gate.enable,
                                g_branch[0].u_word_gate.enable}),
    .branch_parameters_enable ({g_branch[3].u_parameters_gate.enable,
                                g_branch[2].u_parameters_gate.enable,
                                g_branch[1].u_parameters_gate.enable,
                                g_branch[0].u_parameters_gate.enable}),
    .leaf_word_enable         ({g_leaf[7].u_word_gate.enable,
                                g_leaf[6].u_word_gate.enable,
                                g_leaf[5].u_word_gate.enable,
                                g_leaf[4].u_word_gate.enable,
                                g_leaf[3].u_word_gate.enable,
                                g_leaf[2].u_word_gate.enable,
                                g_leaf[1].u_word_gate.enable,
                                g_leaf[0].u_word_gate.enable}),
    .leaf_parameters_enable   ({g_leaf[7].u_parameters_gate.enable,
                                g_leaf[6].u_parameters_gate.enable,
                                g_leaf[5].u_parameters_gate.enable,
                                g_leaf[4].u_parameters_gate.enable,
                                g_leaf[3].u_parameters_gate.enable,
                                g_leaf[2].u_parameters_gate.enable,
                                g_leaf[1].u_parameters_gate.enable,
                                g_leaf[0].u_parameters_gate.enable}),
    .branch_words             ({g_branch[3].word,
                                g_branch[2].word,
                                g_branch[1].word,
                                g_branch[0].word}),
    .branch_parameters        ({g_branch[3].parameters,
                                g_branch[2].parameters,
                                g_branch[1].parameters,
                                g_branch[0].parameters}),
    .leaf_words               ({g_leaf[7].word,
                                g_leaf[6].word,
                                g_leaf[5].word,
                                g_leaf[4].word,
                                g_leaf[3].word,
                                g_leaf[2].word,
                                g_leaf[1].word,
                                g_leaf[0].word}),
    .leaf_parameters          ({g_leaf[7].parameters,
                                g_leaf[6].parameters,
                                g_leaf[5].parameters,
                                g_leaf[4].parameters,
                                g_leaf[3].parameters,
                                g_leaf[2].parameters,
                                g_leaf[1].parameters,
                                g_leaf[0].parameters}),
    .lane_first               ({word_first[7],
                                word_first[6],
                                word_first[5],
                                word_first[4],
                                word_first[3],
                                word_first[2],
                                word_first[1],
                                word_first[0]}),
    .lane_start               ({lane_start[7],
                                lane_start[6],
                                lane_start[5],
                                lane_start[4],
                                lane_start[3],
                                lane_start[2],
                                lane_start[1],
                                lane_start[0]}),
    .start                    (start),
    .word_phase               (word_phase),
    .divide_done              (divide_done),
    .fetch_active             (fetch_active),
    .guard_done               (guard_count[6]),
    .window_ready             (window_ready),
    .begin_batch              (begin_batch),
    .read_now                 (read_now),
    .event_read               (event_read),
    .span_compute             (span_compute),
    .span_accumulate          (span_accumulate),
    .capture_valid            (capture_valid),
    .pending_valid            (pending_valid),
    .capture_first            (capture_first),
    .capture_last             (capture_last),
    .capture_group            (capture_group),
    .root_pass_first          (root_pass_first),
    .root_group               (root_group),
    .batch_enable             (u_batch_gate.enable),
    .fetch_enable             (u_fetch_gate.enable),
    .span_enable              (u_span_gate.enable),
    .batch_time_enable        (u_batch_time_gate.enable),
    .batch_base_enable        (u_batch_base_gate.enable),
    .move_enable              (u_move_gate.enable),
    .capture_enable           (u_capture_gate.enable),
    .root_word_enable         (u_root_word_gate.enable),
    .read_enable              (u_read_gate.enable)
  );

  bind acq_scorer tb_gate_scorer u_gate_activity (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .start             (start),
    .read_edge         (read_edge),
    .entry_valid       (entry_valid),
    .lookup_valid      (lookup_valid),
    .update_valid      (update_valid),
    .update_first      (update_first),
    .beat_valid        (beat_valid),
    .beat_loop         (beat_tag[0]),
    .decide_pending    (decide_pending),
    .survivor_pending  (survivor_pending),
    .table_flight_last (table_flight[2]),
    .memory_enable     (memory_enable),
    .memory_write      (memory_write),
    .gate_enable       ({u_table_data_gate.enable,
                         u_parameters_gate.enable,
                         u_read_word_gate.enable,
                         u_write_word_gate.enable,
                         u_update_loop_gate.enable,
                         u_update_gate.enable,
                         u_lookup_loop_gate.enable,
                         u_lookup_gate.enable,
                         u_score_gate.enable,
                         u_entry_loop_gate.enable,
                         u_entry_gate.enable,
                         u_count_gate.enable,
                         u_decision_gate.enable,
                         u_challenger_gate.enable,
                         u_lead_gate.enable,
                         u_survivor_time_gate.enable,
                         u_survivor_gate.enable})
  );

  bind acq_ingest tb_gate_ingest u_gate_activity (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .start         (start),
    .arrival_valid (arrival_valid),
    .run_previous  (run_previous),
    .event_enable  (u_event_gate.enable)
  );

  bind acq_handover tb_gate_handover u_gate_activity (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .survivor_request (survivor_request),
    .computing        (computing),
    .gate_enable      ({u_take_gate.enable, u_result_gate.enable, u_serial_gate.enable})
  );

  bind acq_regs tb_gate_regs u_gate_activity (
    .file_clk         (clk),
    .file_rst_n       (rst_n),
    .port_clk         (hk_clk),
    .port_rst_n       (hk_side_rst_n),
    .scan_en          (scan_en),
    .file_state       (u_file.state),
    .access_write     (u_file.access_write),
    .request_sync     (u_file.request_sync),
    .port_state       (u_port.state),
    .acknowledge_sync (u_port.acknowledge_sync),
    .file_enable      ({u_file.u_reply_gate.enable,
                        u_file.u_capture_gate.enable,
                        u_file.u_score_register_gate.enable,
                        u_file.u_loop_register_gate.enable}),
    .port_enable      (u_port.u_read_data_gate.enable)
  );

  // gated registers that load at each clk_core edge, by region, held to the worst edge of
  // each region; every checker adds its gates' loads at the edge, and this sums them between
  // edges
  function automatic int worst_of(input int region);
    return (region < LANES) ? LANE_WORST : (region == SPINE) ? SPINE_WORST : SCORER_WORST;
  endfunction

  function automatic string region_name(input int region);
    return (region < LANES) ? $sformatf("lane %0d", region) : (region == SPINE) ? "spine" : "scorer";
  endfunction

  longint edges_seen = 0;

  always @(negedge bench.dut.u_clocks.core_clk) begin : edge_loads
    for (int region = 0; region < REGIONS; region++) begin
      if (edge_load[region] > 0) begin
        if (!holds(EDGE_LOAD, edge_load[region] <= worst_of(region))) begin
          report(EDGE_LOAD, region_name(region), $sformatf("%0d gated registers load at one edge, worst allowed %0d",
                                                           edge_load[region], worst_of(region)));
        end
      end
      if (edge_load[region] > worst_load[region]) begin
        worst_load[region] = edge_load[region];
        worst_cycle[region] = edges_seen;
      end
      edge_load[region] = 0;
    end
    edges_seen++;
  end

  function automatic string spread(input int first, input int count);
    longint low = opens[first];
    longint high = opens[first];
    for (int gate = first + 1; gate < first + count; gate++) begin
      low = (opens[gate] < low) ? opens[gate] : low;
      high = (opens[gate] > high) ? opens[gate] : high;
    end
    return (low == high) ? $sformatf("%0d", low) : $sformatf("%0d to %0d", low, high);
  endfunction

  // summary
  // a gate that never opened leaves its rules unexercised, so it fails the run
  final begin : summary
    int     missing;
    int     base;
    real    loads;
    longint registers;
    bit     passed;

    missing = 0;
    loads = 0.0;
    registers = 0;
    for (int gate = 0; gate < GATES; gate++) begin
      if (!gate_declared[gate]) begin
        missing++;
      end else begin
        // the table data load only for a register port read of the score table
        if (gate == SCORER_BASE + 16) begin
          if (opens[gate] == 0) begin
            $display("  %s did not open: the run reads no score table entry", gate_name[gate]);
          end
        end else if (!holds(GATE_OPENED, opens[gate] > 0)) begin
          report(GATE_OPENED, gate_name[gate], "never opened in the run");
        end
        loads += real'(opens[gate]) * real'(gate_registers[gate]);
        registers += gate_registers[gate];
      end
    end
    if (missing != 0) begin
      $error("%0d of the %0d clock gates have no checker", missing, GATES);
    end
    if (scan_cycles != 0) begin
      $error("scan_en was high in %0d cycles, and the rules hold for capture alone", scan_cycles);
    end

    $display("gate activity: %0d gates, %0d clk_core cycles out of reset", GATES - missing, cycles);
    for (int lane = 0; lane < LANES; lane++) begin
      base = lane * LANE_GATES;
      $display("  lane %0d: record slots %s, head %s, prefetch words %s, write data %s, seeds %s and %s, decay %s, window %s, gains %s",
               lane, spread(base, 4), spread(base + 4, 1), spread(base + 5, 16), spread(base + 21, 1),
               spread(base + 22, 1), spread(base + 23, 1), spread(base + 24, 1), spread(base + 25, 1),
               spread(base + 26, 1));
      $display("    stage a %s, stage b %s, read word %s, memory port %s, access %s, square %s, record control %s, seed control %s",
               spread(base + 27, 1), spread(base + 28, 1), spread(base + 29, 1), spread(base + 30, 1),
               spread(base + 31, 1), spread(base + 32, 1), spread(base + 33, 1), spread(base + 34, 1));
    end
    base = SEQUENCER_BASE;
    $display("  sequencer: seed root %s, parameter root %s, branch words %s, branch parameters %s, leaf words %s, leaf parameters %s",
             spread(base, 1), spread(base + 1, 1), spread(base + 2, BRANCHES), spread(base + 2 + BRANCHES, BRANCHES),
             spread(base + 2 + 2 * BRANCHES, LANES), spread(base + 2 + 2 * BRANCHES + LANES, LANES));
    base = SEQUENCER_BASE + 2 + 2 * BRANCHES + 2 * LANES;
    $display("    batch %s, fetch %s, span %s, batch time %s, batch base %s, move %s, capture %s, root word %s, read %s",
             spread(base, 1), spread(base + 1, 1), spread(base + 2, 1), spread(base + 3, 1), spread(base + 4, 1),
             spread(base + 5, 1), spread(base + 6, 1), spread(base + 7, 1), spread(base + 8, 1));
    for (int gate = SCORER_BASE; gate < GATES; gate++) begin
      $display("  %s: %0d", gate_name[gate], opens[gate]);
    end
    for (int region = 0; region < REGIONS; region++) begin
      $display("  worst edge of %s: %0d gated registers at edge %0d, worst allowed %0d", region_name(region),
               worst_load[region], worst_cycle[region], worst_of(region));
    end
    if ((cycles > 0) && (registers > 0)) begin
      $display("  gated registers: %0d, loaded in %.2f%% of their cycles", registers,
               100.0 * loads / (real'(cycles) * real'(registers)));
    end
    for (int rule = 0; rule < RULES; rule++) begin
      $display("  %s: %0d checks, %0d failed", RULE_NAME[rule], checked[rule], failed[rule]);
    end

    passed = (missing == 0) && (scan_cycles == 0) && (total_failed() == 0) && (cycles > 0);
    for (int rule = 0; rule < RULES; rule++) begin
      passed &= (checked[rule] > 0);
    end
    if (passed) begin
      $display("GATE ACTIVITY PASS");
    end else begin
      $display("GATE ACTIVITY FAIL");
      $error("gate activity: %0d failed checks", total_failed());
    end
  end

endmodule
