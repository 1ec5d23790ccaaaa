`timescale 1ns / 1ps

module tb_gate_sequencer
  import tb_gate_tally::*;
#(
  parameter int WORD_BITS = 25,
  parameter int PARAMETER_BITS = 95
) (
  input logic                                 clk,
  input logic                                 rst_n,
  input logic                                 scan_en,
  input logic                                 run,
  input logic                                 root_first,
  input logic                                 root_start,
  input logic                                 root_batch_first,
  input logic [WORD_BITS - 1:0]               root_word,
  input logic [PARAMETER_BITS - 1:0]          root_parameters,
  input logic                                 seeds_enable,
  input logic                                 parameters_enable,
  input logic [BRANCHES - 1:0]                branch_word_enable,
  input logic [BRANCHES - 1:0]                branch_parameters_enable,
  input logic [LANES - 1:0]                   leaf_word_enable,
  input logic [LANES - 1:0]                   leaf_parameters_enable,
  input logic [BRANCHES * WORD_BITS - 1:0]      branch_words,
  input logic [BRANCHES * PARAMETER_BITS - 1:0] branch_parameters,
  input logic [LANES * WORD_BITS - 1:0]         leaf_words,
  input logic [LANES * PARAMETER_BITS - 1:0]    leaf_parameters,
  input logic [LANES - 1:0]                   lane_first,
  input logic [LANES - 1:0]                   lane_start,
  input logic                                 start,
  input logic [1:0]                           word_phase,
  input logic                                 divide_done,
  input logic                                 fetch_active,
  input logic                                 guard_done,
  input logic                                 window_ready,
  input logic                                 begin_batch,
  input logic                                 read_now,
  input logic                                 event_read,
  input logic                                 span_compute,
  input logic                                 span_accumulate,
  input logic                                 capture_valid,
  input logic                                 pending_valid,
  input logic                                 capture_first,
  input logic                                 capture_last,
  input logic [2:0]                           capture_group,
  input logic                                 root_pass_first,
  input logic [2:0]                           root_group,
  input logic                                 batch_enable,
  input logic                                 fetch_enable,
  input logic                                 span_enable,
  input logic                                 batch_time_enable,
  input logic                                 batch_base_enable,
  input logic                                 move_enable,
  input logic                                 capture_enable,
  input logic                                 root_word_enable,
  input logic                                 read_enable
);

  localparam int SEEDS_GATE = SEQUENCER_BASE;
  localparam int PARAMETERS_GATE = SEQUENCER_BASE + 1;
  localparam int BRANCH_WORD_GATE = SEQUENCER_BASE + 2;
  localparam int BRANCH_PARAMETERS_GATE = BRANCH_WORD_GATE + BRANCHES;
  localparam int LEAF_WORD_GATE = BRANCH_PARAMETERS_GATE + BRANCHES;
  localparam int LEAF_PARAMETERS_GATE = LEAF_WORD_GATE + LANES;
  localparam int BATCH_GATE = LEAF_PARAMETERS_GATE + LANES;
  localparam int FETCH_GATE = BATCH_GATE + 1;
  localparam int SPAN_GATE = BATCH_GATE + 2;
  localparam int BATCH_TIME_GATE = BATCH_GATE + 3;
  localparam int BATCH_BASE_GATE = BATCH_GATE + 4;
  localparam int MOVE_GATE = BATCH_GATE + 5;
  localparam int CAPTURE_GATE = BATCH_GATE + 6;
  localparam int ROOT_WORD_GATE = BATCH_GATE + 7;
  localparam int READ_GATE = BATCH_GATE + 8;
  localparam int WORD_CYCLES = 4;

  initial begin
    declare(SEEDS_GATE, "u_sequencer.u_seeds_gate", 64);
    declare(PARAMETERS_GATE, "u_sequencer.u_parameters_gate", 31);
    for (int branch = 0; branch < BRANCHES; branch++) begin
      declare(BRANCH_WORD_GATE + branch, $sformatf("u_sequencer.g_branch[%0d].u_word_gate", branch), WORD_BITS);
      declare(BRANCH_PARAMETERS_GATE + branch, $sformatf("u_sequencer.g_branch[%0d].u_parameters_gate", branch),
              PARAMETER_BITS);
    end
    for (int leaf = 0; leaf < LANES; leaf++) begin
      declare(LEAF_WORD_GATE + leaf, $sformatf("u_sequencer.g_leaf[%0d].u_word_gate", leaf), WORD_BITS);
      declare(LEAF_PARAMETERS_GATE + leaf, $sformatf("u_sequencer.g_leaf[%0d].u_parameters_gate", leaf),
              PARAMETER_BITS);
    end
    declare(BATCH_GATE, "u_sequencer.u_batch_gate", 56);
    declare(FETCH_GATE, "u_sequencer.u_fetch_gate", 14);
    declare(SPAN_GATE, "u_sequencer.u_span_gate", 64);
    declare(BATCH_TIME_GATE, "u_sequencer.u_batch_time_gate", 64);
    declare(BATCH_BASE_GATE, "u_sequencer.u_batch_base_gate", 99);
    declare(MOVE_GATE, "u_sequencer.u_move_gate", 71);
    declare(CAPTURE_GATE, "u_sequencer.u_capture_gate", 38);
    declare(ROOT_WORD_GATE, "u_sequencer.u_root_word_gate", 34);
    declare(READ_GATE, "u_sequencer.u_read_gate", 15);
  end

  logic                  seeds_open;
  logic                  parameters_open;
  logic [BRANCHES - 1:0] branch_word_open;
  logic [BRANCHES - 1:0] branch_parameters_open;
  logic [LANES - 1:0]    leaf_word_open;
  logic [LANES - 1:0]    leaf_parameters_open;
  logic [8:0]            new_open;

  assign seeds_open = seeds_enable && !scan_en;
  assign parameters_open = parameters_enable && !scan_en;
  assign branch_word_open = branch_word_enable & {BRANCHES{!scan_en}};
  assign branch_parameters_open = branch_parameters_enable & {BRANCHES{!scan_en}};
  assign leaf_word_open = leaf_word_enable & {LANES{!scan_en}};
  assign leaf_parameters_open = leaf_parameters_enable & {LANES{!scan_en}};
  assign new_open = {read_enable, root_word_enable, capture_enable, move_enable, batch_base_enable,
                     batch_time_enable, span_enable, fetch_enable, batch_enable} & {9{!scan_en}};

  // the broadcast stages of release 1.0, which copied the stage before in every cycle
  logic [WORD_BITS - 1:0]      shadow_branch_word [BRANCHES];
  logic [PARAMETER_BITS - 1:0] shadow_branch_parameters [BRANCHES];
  logic [WORD_BITS - 1:0]      shadow_leaf_word [LANES];
  logic [PARAMETER_BITS - 1:0] shadow_leaf_parameters [LANES];

  // the checks start once the core reset has acted, since the bench may begin from an
  // unknown state
  bit                    reset_seen = 1'b0;
  longint                cycle;
  longint                first_cycle;
  bit                    run_1;
  bit                    run_2;
  bit                    root_loaded_before;
  bit                    batch_load_before;
  logic [BRANCHES - 1:0] branch_word_before;
  logic [BRANCHES - 1:0] branch_parameters_before;
  logic [LANES - 1:0]    leaf_word_before;
  bit                    start_before;
  bit                    start_before_2;
  bit                    event_read_1;
  bit                    event_read_2;
  bit                    batch_time_before;
  bit                    root_word_before;
  bit                    read_before;

  always @(posedge clk or negedge rst_n) begin : edge_checks
    bit expected;
    int branch;

    if (!rst_n) begin
      cycle = 0;
      first_cycle = -1;
      run_1 = 1'b0;
      run_2 = 1'b0;
      root_loaded_before = 1'b0;
      batch_load_before = 1'b0;
      branch_word_before = '0;
      branch_parameters_before = '0;
      leaf_word_before = '0;
      start_before = 1'b0;
      start_before_2 = 1'b0;
      event_read_1 = 1'b0;
      event_read_2 = 1'b0;
      batch_time_before = 1'b0;
      root_word_before = 1'b0;
      read_before = 1'b0;
      shadow_branch_word = '{default: '0};
      shadow_branch_parameters = '{default: '0};
      shadow_leaf_word = '{default: '0};
      shadow_leaf_parameters = '{default: '0};
      reset_seen = 1'b1;
    end else if (reset_seen) begin
      cycle++;

      open_gate(SEEDS_GATE, SPINE, seeds_open);
      open_gate(PARAMETERS_GATE, SPINE, parameters_open);
      for (int index = 0; index < BRANCHES; index++) begin
        open_gate(BRANCH_WORD_GATE + index, SPINE, branch_word_open[index]);
        open_gate(BRANCH_PARAMETERS_GATE + index, SPINE, branch_parameters_open[index]);
      end
      for (int index = 0; index < LANES; index++) begin
        open_gate(LEAF_WORD_GATE + index, SPINE, leaf_word_open[index]);
        open_gate(LEAF_PARAMETERS_GATE + index, SPINE, leaf_parameters_open[index]);
      end
      for (int index = 0; index < 9; index++) begin
        open_gate(BATCH_GATE + index, SPINE, new_open[index]);
      end

      // batch and fetch: a start, the window test, the waiting for a batch after the guard,
      // and a read in the second cycle of a word
      allow_open(BATCH, "sequencer", cycle, new_open[0],
                 start || divide_done || (!fetch_active && guard_done && window_ready));
      if (begin_batch) begin
        if (!holds(BATCH, new_open[0] && new_open[1])) begin
          report(BATCH, "sequencer", $sformatf("cycle %0d: a batch starts with the batch or fetch gate closed", cycle));
        end
      end
      allow_open(FETCH, "sequencer", cycle, new_open[1],
                 start || (!fetch_active && guard_done && window_ready) || ((word_phase == 2'd2) && fetch_active));
      if (read_now) begin
        if (!holds(FETCH, new_open[1])) begin
          report(FETCH, "sequencer", $sformatf("cycle %0d: a read with the fetch gate closed", cycle));
        end
      end

      // span: a start and the two cycles after the last event of pass 0 moves
      expect_open(SPAN, "sequencer", cycle, new_open[2], start || span_compute || span_accumulate);

      // batch time: loaded as the root takes pass 7's first word
      expect_open(BATCH_TIME, "sequencer", cycle - 1, batch_time_before,
                  root_first && root_pass_first && (root_group == 3'd7));
      batch_time_before = new_open[3];

      // batch base: a start, or the move of the first or the last event of pass 0
      allow_open(BATCH_BASE, "sequencer", cycle, new_open[4],
                 start || (capture_valid && !pending_valid && (capture_first || capture_last) && (capture_group == 3'd0)));

      // move: a captured event goes to the pending word
      expect_open(MOVE, "sequencer", cycle, new_open[5], capture_valid && !pending_valid && !start);

      // capture: two cycles after a read of the event buffer, unless a start came between
      expect_open(CAPTURE, "sequencer", cycle, new_open[6], event_read_2 && !start_before_2 && !start_before);

      // root word: at a start and in the cycle before each root strobe
      expect_open(ROOT_WORD, "sequencer", cycle - 1, root_word_before, root_first || start_before);
      root_word_before = new_open[7];

      // read: in the cycle before each read of the event buffer
      expect_open(READ, "sequencer", cycle - 1, read_before, event_read);
      read_before = new_open[8];

      // seed root: the start cycle is the first in which the sequencer has seen RUN high
      expected = run_1 && !run_2;
      if (seeds_open || expected) begin
        if (!holds(SEED_ROOT, seeds_open == expected)) begin
          report(SEED_ROOT, "sequencer", $sformatf("cycle %0d: seed gate %0d, start cycle %0d", cycle, seeds_open, expected));
        end
      end
      run_2 = run_1;
      run_1 = run;

      // parameter root: loaded as the root takes the first word of a batch
      expected = root_first && root_batch_first;
      if (batch_load_before || expected) begin
        if (!holds(PARAMETER_ROOT, batch_load_before == expected)) begin
          report(PARAMETER_ROOT, "sequencer", $sformatf("cycle %0d: parameter gate %0d in the cycle before, batch's first word %0d",
                                                        cycle, batch_load_before, expected));
        end
      end
      batch_load_before = parameters_open;

      // a word lasts four cycles at the root
      if (root_first) begin
        if (first_cycle >= 0) begin
          if (!holds(WORD_CADENCE, cycle - first_cycle == WORD_CYCLES)) begin
            report(WORD_CADENCE, "sequencer", $sformatf("root word strobes at cycles %0d and %0d", first_cycle, cycle));
          end
        end
        first_cycle = cycle;
      end

      // word stages: a branch loads on a first or start strobe at the root, a leaf one cycle
      // after its branch, and the lane sees the strobe in the cycle after its leaf loaded
      expected = root_first || root_start;
      for (int index = 0; index < BRANCHES; index++) begin
        if (branch_word_open[index] || expected) begin
          if (!holds(WORD_STAGE, branch_word_open[index] == expected)) begin
            report(WORD_STAGE, $sformatf("branch %0d", index), $sformatf("cycle %0d: word gate %0d, root strobe %0d",
                                                                        cycle, branch_word_open[index], expected));
          end
        end
      end
      for (int index = 0; index < LANES; index++) begin
        branch = index % BRANCHES;
        if (leaf_word_open[index] || branch_word_before[branch]) begin
          if (!holds(WORD_STAGE, leaf_word_open[index] == branch_word_before[branch])) begin
            report(WORD_STAGE, $sformatf("leaf %0d", index), $sformatf("cycle %0d: word gate %0d, branch %0d loaded in the cycle before %0d",
                                                                      cycle, leaf_word_open[index], branch,
                                                                      branch_word_before[branch]));
          end
        end
        expected = lane_first[index] || lane_start[index];
        if (leaf_word_before[index] || expected) begin
          if (!holds(WORD_STAGE, leaf_word_before[index] == expected)) begin
            report(WORD_STAGE, $sformatf("leaf %0d", index), $sformatf("cycle %0d: word gate %0d in the cycle before, lane strobe %0d",
                                                                      cycle, leaf_word_before[index], expected));
          end
        end
      end

      // parameter stages: one cycle after the stage before loaded, the root at a start or
      // at the first word of a batch
      for (int index = 0; index < BRANCHES; index++) begin
        if (branch_parameters_open[index] || root_loaded_before) begin
          if (!holds(PARAMETER_STAGE, branch_parameters_open[index] == root_loaded_before)) begin
            report(PARAMETER_STAGE, $sformatf("branch %0d", index), $sformatf("cycle %0d: parameter gate %0d, root loaded in the cycle before %0d",
                                                                             cycle, branch_parameters_open[index],
                                                                             root_loaded_before));
          end
        end
      end
      for (int index = 0; index < LANES; index++) begin
        branch = index % BRANCHES;
        if (leaf_parameters_open[index] || branch_parameters_before[branch]) begin
          if (!holds(PARAMETER_STAGE, leaf_parameters_open[index] == branch_parameters_before[branch])) begin
            report(PARAMETER_STAGE, $sformatf("leaf %0d", index), $sformatf("cycle %0d: parameter gate %0d, branch %0d loaded in the cycle before %0d",
                                                                           cycle, leaf_parameters_open[index], branch,
                                                                           branch_parameters_before[branch]));
          end
        end
      end
      root_loaded_before = seeds_open || parameters_open;
      start_before_2 = start_before;
      start_before = start;
      event_read_2 = event_read_1;
      event_read_1 = event_read;
      branch_word_before = branch_word_open;
      branch_parameters_before = branch_parameters_open;
      leaf_word_before = leaf_word_open;

      // every gated stage holds what the ungated stage of release 1.0 held
      for (int index = 0; index < BRANCHES; index++) begin
        if (!holds(BROADCAST_VALUES, (branch_words[index * WORD_BITS +: WORD_BITS] === shadow_branch_word[index])
                                  && (branch_parameters[index * PARAMETER_BITS +: PARAMETER_BITS]
                                      === shadow_branch_parameters[index]))) begin
          report(BROADCAST_VALUES, $sformatf("branch %0d", index), $sformatf("cycle %0d differs from the ungated copy", cycle));
        end
      end
      for (int index = 0; index < LANES; index++) begin
        if (!holds(BROADCAST_VALUES, (leaf_words[index * WORD_BITS +: WORD_BITS] === shadow_leaf_word[index])
                                  && (leaf_parameters[index * PARAMETER_BITS +: PARAMETER_BITS]
                                      === shadow_leaf_parameters[index]))) begin
          report(BROADCAST_VALUES, $sformatf("leaf %0d", index), $sformatf("cycle %0d differs from the ungated copy", cycle));
        end
      end
      for (int index = 0; index < LANES; index++) begin
        shadow_leaf_word[index] = shadow_branch_word[index % BRANCHES];
        shadow_leaf_parameters[index] = shadow_branch_parameters[index % BRANCHES];
      end
      for (int index = 0; index < BRANCHES; index++) begin
        shadow_branch_word[index] = root_word;
        shadow_branch_parameters[index] = root_parameters;
      end
    end
  end

endmodule
