`timescale 1ns / 1ps

module tb_gate_lane #(
  parameter int LANE_INDEX = 0
) (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        start,
  input logic        word_first,
  input logic        word_pass_first,
  input logic        word_pass_end,
  input logic        word_batch_first,
  input logic        div2_last,
  input logic        rec_ready,
  input logic        rec_valid,
  input logic        memory_enable,
  input logic        memory_write,
  input logic [7:0]  memory_address,
  input logic [3:0]  slot_enable,
  input logic        head_enable,
  input logic [15:0] prefetch_enable,
  input logic        write_data_enable,
  input logic        group_seed_enable,
  input logic        slot_seed_enable,
  input logic        decay_enable,
  input logic        window_enable,
  input logic        gains_enable,
  input logic        lane_start,
  input logic        access_busy,
  input logic        access_seed,
  input logic        writeback_pending,
  input logic        prefetch_pending,
  input logic        capture_last,
  input logic        prefetch_request,
  input logic        signal_hit,
  input logic        background_hit,
  input logic [30:0] square,
  input logic [30:0] next_square,
  input logic        window_loaded,
  input logic        seed_loading,
  input logic        seed_ready,
  input logic [2:0]  seed_steps_left,
  input logic        seed_advance,
  input logic        flush_pending,
  input logic [3:0]  pending,
  input logic        stage_a_enable,
  input logic        stage_b_enable,
  input logic        read_word_enable,
  input logic        memory_port_enable,
  input logic        access_enable,
  input logic        square_enable,
  input logic        control_enable,
  input logic        seed_control_enable
);

  import tb_gate_tally::*;

  localparam int BASE = LANE_INDEX * LANE_GATES;
  localparam int SLOT_GATE = 0;
  localparam int HEAD_GATE = 4;
  localparam int PREFETCH_GATE = 5;
  localparam int WRITE_DATA_GATE = 21;
  localparam int GROUP_SEED_GATE = 22;
  localparam int SLOT_SEED_GATE = 23;
  localparam int PARAMETER_GATE = 24;
  localparam int STAGE_A_GATE = 27;
  localparam int STAGE_B_GATE = 28;
  localparam int READ_WORD_GATE = 29;
  localparam int MEMORY_PORT_GATE = 30;
  localparam int ACCESS_GATE = 31;
  localparam int SQUARE_GATE = 32;
  localparam int CONTROL_GATE = 33;
  localparam int SEED_CONTROL_GATE = 34;

  localparam int WORDS_PER_PASS = 16;
  localparam int BEATS_PER_PASS = 8;
  localparam int SEED_SLOTS = 32;
  localparam int OFFSET_STEPS = 1 + LANE_INDEX;

  // loose bounds on the lane's pipeline, in clk_core cycles: a pass-end word is four cycles
  // at the lane input and four update stages deep, a state memory read is registered at the
  // macro, and the parameter copies sit in the first stages
  localparam int RECORD_WINDOW = 12;
  localparam int READ_LATENCY = 4;
  localparam int PARAMETER_WINDOW = 4;

  // what the square holds: the square of a word without an event, of a background event
  // or of a signal event
  localparam int KIND_NONE = 0;
  localparam int KIND_BACKGROUND = 1;
  localparam int KIND_SIGNAL = 2;

  string lane;
  string prefix;

  initial begin
    lane = $sformatf("lane %0d", LANE_INDEX);
    prefix = $sformatf("g_lane[%0d].u_lane", LANE_INDEX);
    for (int slot = 0; slot < 4; slot++) begin
      declare(BASE + SLOT_GATE + slot, $sformatf("%s.u_records.g_slot[%0d].u_slot_gate", prefix, slot), 128);
    end
    declare(BASE + HEAD_GATE, {prefix, ".u_records.u_head_gate"}, 70);
    for (int word = 0; word < 16; word++) begin
      declare(BASE + PREFETCH_GATE + word,
              $sformatf("%s.g_prefetch_slot[%0d].g_prefetch_word[%0d].u_prefetch_gate", prefix, word / 4, word % 4), 32);
    end
    declare(BASE + WRITE_DATA_GATE, {prefix, ".u_write_data_gate"}, 32);
    declare(BASE + GROUP_SEED_GATE, {prefix, ".u_seed.u_group_seed_gate"}, 32);
    declare(BASE + SLOT_SEED_GATE, {prefix, ".u_seed.u_slot_seed_gate"}, 32);
    declare(BASE + PARAMETER_GATE, {prefix, ".u_decay_gate"}, 5);
    declare(BASE + PARAMETER_GATE + 1, {prefix, ".u_window_gate"}, 16);
    declare(BASE + PARAMETER_GATE + 2, {prefix, ".u_gains_gate"}, 10);
    declare(BASE + STAGE_A_GATE, {prefix, ".u_stage_a_gate"}, 25);
    declare(BASE + STAGE_B_GATE, {prefix, ".u_stage_b_gate"}, 51);
    declare(BASE + READ_WORD_GATE, {prefix, ".u_read_word_gate"}, 32);
    declare(BASE + MEMORY_PORT_GATE, {prefix, ".u_memory_port_gate"}, 25);
    declare(BASE + ACCESS_GATE, {prefix, ".u_access_gate"}, 29);
    declare(BASE + SQUARE_GATE, {prefix, ".u_update.u_square_gate"}, 31);
    declare(BASE + CONTROL_GATE, {prefix, ".u_records.u_control_gate"}, 12);
    declare(BASE + SEED_CONTROL_GATE, {prefix, ".u_seed.u_control_gate"}, 10);
  end

  // a gate is open in a cycle whose enable is high in capture
  logic [3:0]  slot_open;
  logic        head_open;
  logic [15:0] prefetch_open;
  logic        write_data_open;
  logic        group_seed_open;
  logic        slot_seed_open;
  logic [2:0]  parameter_open;

  assign slot_open = slot_enable & {4{!scan_en}};
  assign head_open = head_enable && !scan_en;
  assign prefetch_open = prefetch_enable & {16{!scan_en}};
  assign write_data_open = write_data_enable && !scan_en;
  assign group_seed_open = group_seed_enable && !scan_en;
  assign slot_seed_open = slot_seed_enable && !scan_en;
  assign parameter_open = {gains_enable, window_enable, decay_enable} & {3{!scan_en}};

  logic stage_a_open;
  logic stage_b_open;
  logic read_word_open;
  logic memory_port_open;
  logic access_open;
  logic square_open;
  logic control_open;
  logic seed_control_open;

  assign stage_a_open = stage_a_enable && !scan_en;
  assign stage_b_open = stage_b_enable && !scan_en;
  assign read_word_open = read_word_enable && !scan_en;
  assign memory_port_open = memory_port_enable && !scan_en;
  assign access_open = access_enable && !scan_en;
  assign square_open = square_enable && !scan_en;
  assign control_open = control_enable && !scan_en;
  assign seed_control_open = seed_control_enable && !scan_en;

  // state of the checks, all cleared by the core reset
  // the checks start once the core reset has acted, since the bench may begin from an
  // unknown state
  bit     reset_seen = 1'b0;
  longint cycle;
  int     prefetch_count [16];
  int     seed_slots;
  int     read_word [$];
  longint read_cycle [$];
  bit     write_open_before;
  bit     start_before;
  bit     capture_seen;
  int     write_count;
  int     head_count;
  bit     head_open_before;
  bit     valid_before;
  bit     popped_before;
  bit     pass_first_seen;
  bit     pass_end_seen;
  bit     pass_recorded;
  int     record_age;
  int     slot_count [4];
  int     group_seed_count;
  int     parameter_age;
  int     parameter_count [3];
  bit     stage_a_before;
  bit     read_before;
  bit     read_before_2;
  bit     memory_before;
  bit     port_open_before;
  bit     start_last;
  bit     port_read_before_2;
  bit     window_fresh;
  int     square_kind;

  function automatic bit seed_write_now(input logic [15:0] words);
    bit found = 1'b0;
    for (int slot = 0; slot < 4; slot++) begin
      found |= (words == (16'h000F << (4 * slot)));
    end
    return found;
  endfunction

  function automatic string word_list(input int count [16], input int expected, input bit at_most);
    string text = "";
    for (int word = 0; word < 16; word++) begin
      if (at_most ? (count[word] > expected) : (count[word] != expected)) begin
        text = {text, $sformatf(" word %0d (slot %0d, kind %0d): %0d", word, word / 4, word % 4, count[word])};
      end
    end
    return text;
  endfunction

  always @(posedge clk or negedge rst_n) begin : edge_checks
    int     seed_slot;
    bit     read_load;
    int     loaded_word;
    bit     ok;
    bit     pass_first_word;
    bit     pass_end_word;
    bit     batch_first_word;
    bit     memory_read;
    bit     memory_written;
    int     word_kind;
    bit     popped;
    bit     new_beat;
    int     bound;

    if (!rst_n) begin
      cycle = 0;
      prefetch_count = '{default: 0};
      seed_slots = 0;
      read_word.delete();
      read_cycle.delete();
      write_open_before = 1'b0;
      start_before = 1'b0;
      capture_seen = 1'b0;
      write_count = 0;
      head_count = 0;
      head_open_before = 1'b0;
      valid_before = 1'b0;
      popped_before = 1'b0;
      pass_first_seen = 1'b0;
      pass_end_seen = 1'b0;
      pass_recorded = 1'b0;
      record_age = 0;
      slot_count = '{default: 0};
      group_seed_count = 0;
      parameter_age = -1;
      parameter_count = '{default: 0};
      stage_a_before = 1'b0;
      read_before = 1'b0;
      read_before_2 = 1'b0;
      memory_before = 1'b0;
      port_open_before = 1'b0;
      start_last = 1'b0;
      port_read_before_2 = 1'b0;
      window_fresh = 1'b0;
      square_kind = KIND_NONE;
      reset_seen = 1'b1;
    end else if (reset_seen) begin
      cycle++;
      if (LANE_INDEX == 0) begin
        cycles++;
        if (scan_en) begin
          scan_cycles++;
        end
      end

      for (int slot = 0; slot < 4; slot++) begin
        open_gate(BASE + SLOT_GATE + slot, LANE_INDEX, slot_open[slot]);
      end
      open_gate(BASE + HEAD_GATE, LANE_INDEX, head_open);
      for (int word = 0; word < 16; word++) begin
        open_gate(BASE + PREFETCH_GATE + word, LANE_INDEX, prefetch_open[word]);
      end
      open_gate(BASE + WRITE_DATA_GATE, LANE_INDEX, write_data_open);
      open_gate(BASE + GROUP_SEED_GATE, LANE_INDEX, group_seed_open);
      open_gate(BASE + SLOT_SEED_GATE, LANE_INDEX, slot_seed_open);
      for (int copy = 0; copy < 3; copy++) begin
        open_gate(BASE + PARAMETER_GATE + copy, LANE_INDEX, parameter_open[copy]);
      end
      open_gate(BASE + STAGE_A_GATE, LANE_INDEX, stage_a_open);
      open_gate(BASE + STAGE_B_GATE, LANE_INDEX, stage_b_open);
      open_gate(BASE + READ_WORD_GATE, LANE_INDEX, read_word_open);
      open_gate(BASE + MEMORY_PORT_GATE, LANE_INDEX, memory_port_open);
      open_gate(BASE + ACCESS_GATE, LANE_INDEX, access_open);
      open_gate(BASE + SQUARE_GATE, LANE_INDEX, square_open);
      open_gate(BASE + CONTROL_GATE, LANE_INDEX, control_open);
      open_gate(BASE + SEED_CONTROL_GATE, LANE_INDEX, seed_control_open);

      pass_first_word = word_first && word_pass_first;
      pass_end_word = word_first && word_pass_end;
      batch_first_word = word_first && word_batch_first;
      memory_read = memory_enable && !memory_write;
      memory_written = memory_enable && memory_write;

      // prefetch buffer
      // a seed write fills the four words of one slot and a memory read one word, so no
      // other set of words is ever loaded together
      seed_slot = -1;
      for (int slot = 0; slot < 4; slot++) begin
        if (prefetch_open == (16'h000F << (4 * slot))) begin
          seed_slot = slot;
        end
      end
      read_load = (prefetch_open != 16'd0) && ((prefetch_open & (prefetch_open - 16'd1)) == 16'd0);
      if (prefetch_open != 16'd0) begin
        if (!holds(PREFETCH_SHAPE, read_load || (seed_slot >= 0))) begin
          report(PREFETCH_SHAPE, lane, $sformatf("cycle %0d loads prefetch words %016b together", cycle, prefetch_open));
        end
      end

      // a one-word load takes the data of the oldest state memory read, which must be a read
      // of that word a few cycles before; a start drops the reads still in flight
      if (read_load) begin
        loaded_word = $clog2(prefetch_open);
        ok = (read_word.size() > 0) && (read_word[0] == loaded_word) && (cycle - read_cycle[0] <= READ_LATENCY);
        if (!holds(PREFETCH_READ, ok)) begin
          report(PREFETCH_READ, lane, $sformatf("cycle %0d loads prefetch word %0d, %s", cycle, loaded_word,
                 (read_word.size() == 0) ? "with no state memory read outstanding"
                                         : $sformatf("the oldest read outstanding is of word %0d at cycle %0d",
                                                     read_word[0], read_cycle[0])));
        end
        if (read_word.size() > 0) begin
          void'(read_word.pop_front());
          void'(read_cycle.pop_front());
        end
      end
      while ((read_word.size() > 0) && (cycle - read_cycle[0] > READ_LATENCY)) begin
        void'(holds(PREFETCH_READ, 1'b0));
        report(PREFETCH_READ, lane, $sformatf("the state memory read of word %0d at cycle %0d was never loaded",
                                              read_word[0], read_cycle[0]));
        void'(read_word.pop_front());
        void'(read_cycle.pop_front());
      end
      if (start) begin
        read_word.delete();
        read_cycle.delete();
      end else if (memory_read) begin
        read_word.push_back(int'(memory_address[3:0]));
        read_cycle.push_back(cycle);
      end

      // group seed: the lane offset is counted off after a start, then one step per group,
      // and never in a start cycle
      if (group_seed_open) begin
        if (!holds(GROUP_SEED, !start)) begin
          report(GROUP_SEED, lane, $sformatf("cycle %0d is a start cycle", cycle));
        end
      end
      if (seed_slot == 0) begin
        bound = (seed_slots == 0) ? OFFSET_STEPS : 1;
        if (!holds(GROUP_SEED, group_seed_count == bound)) begin
          report(GROUP_SEED, lane, $sformatf("%0d loads before the seed of group %0d, expected %0d",
                                             group_seed_count, seed_slots / 4, bound));
        end
        group_seed_count = 0;
      end
      if (group_seed_open) begin
        group_seed_count++;
        bound = (seed_slots == 0) ? OFFSET_STEPS : 1;
        if (!holds(GROUP_SEED, group_seed_count <= bound)) begin
          report(GROUP_SEED, lane, $sformatf("cycle %0d is load %0d since the last group's seed", cycle, group_seed_count));
        end
      end

      // slot seed: it steps with every seeded slot, so it loads in the seed write cycles alone
      if (slot_seed_open || (seed_slot >= 0)) begin
        if (!holds(SLOT_SEED, slot_seed_open == (seed_slot >= 0))) begin
          report(SLOT_SEED, lane, $sformatf("cycle %0d: slot seed gate %0d, seed write %0d", cycle, slot_seed_open,
                                            seed_slot >= 0));
        end
      end

      // seed order after a start: slots 0 to 3 of groups 0 to 7, each once
      if (seed_slot >= 0) begin
        if (!holds(PREFETCH_SEED, (seed_slots < SEED_SLOTS) && (seed_slot == seed_slots % 4))) begin
          report(PREFETCH_SEED, lane, $sformatf("cycle %0d seeds slot %0d as seed write %0d since the start",
                                                cycle, seed_slot, seed_slots));
        end
        seed_slots++;
      end

      // one fill of the prefetch buffer between two group swaps
      if (pass_first_word) begin
        ok = 1'b1;
        for (int word = 0; word < 16; word++) begin
          ok &= (prefetch_count[word] == 1);
        end
        if (!holds(PREFETCH_ONCE, ok)) begin
          report(PREFETCH_ONCE, lane, $sformatf("the swap at cycle %0d follows a fill with%s", cycle,
                                                word_list(prefetch_count, 1, 1'b0)));
        end
        prefetch_count = '{default: 0};
      end
      for (int word = 0; word < 16; word++) begin
        if (prefetch_open[word]) begin
          prefetch_count[word]++;
          if (!holds(PREFETCH_ONCE, prefetch_count[word] == 1)) begin
            report(PREFETCH_ONCE, lane, $sformatf("cycle %0d is load %0d of prefetch word %0d (slot %0d, kind %0d) since the last swap",
                                                  cycle, prefetch_count[word], word, word / 4, word % 4));
          end
        end
      end

      // write data: loaded in the cycle before each state memory write, which a start in
      // that cycle takes back
      if (memory_written || write_open_before) begin
        if (!holds(WRITE_DATA_WRITE, memory_written == (write_open_before && !start_before))) begin
          report(WRITE_DATA_WRITE, lane, $sformatf("cycle %0d: write data gate %0d in the cycle before, state memory write %0d",
                                                   cycle, write_open_before, memory_written));
        end
      end
      write_open_before = write_data_open;
      start_before = start;

      // beats on the lane's bus: the head loads exactly when a new beat is put on it
      popped = rec_valid && rec_ready && div2_last;
      new_beat = rec_valid && (!valid_before || popped_before);
      if (head_open_before || new_beat) begin
        if (!holds(RECORD_HEAD_BEAT, head_open_before == new_beat)) begin
          report(RECORD_HEAD_BEAT, lane, $sformatf("cycle %0d: head gate %0d in the cycle before, new beat %0d",
                                                   cycle, head_open_before, new_beat));
        end
      end
      head_open_before = head_open;
      valid_before = rec_valid;
      popped_before = popped;

      // per recorded pass, between the captures of slot 3: 16 writeback words and 8 beats
      if (slot_open[3]) begin
        bound = capture_seen ? WORDS_PER_PASS : 0;
        if (!holds(WRITE_DATA_PASS, write_count == bound)) begin
          report(WRITE_DATA_PASS, lane, $sformatf("%0d write data loads before the capture at cycle %0d, expected %0d",
                                                  write_count, cycle, bound));
        end
        bound = capture_seen ? BEATS_PER_PASS : 0;
        if (!holds(RECORD_HEAD_PASS, head_count == bound)) begin
          report(RECORD_HEAD_PASS, lane, $sformatf("%0d head loads before the capture at cycle %0d, expected %0d",
                                                   head_count, cycle, bound));
        end
        write_count = 0;
        head_count = 0;
        capture_seen = 1'b1;
      end
      if (write_data_open) begin
        write_count++;
        if (!holds(WRITE_DATA_PASS, write_count <= (capture_seen ? WORDS_PER_PASS : 0))) begin
          report(WRITE_DATA_PASS, lane, $sformatf("cycle %0d is write data load %0d since the last capture", cycle, write_count));
        end
      end
      if (head_open) begin
        head_count++;
        if (!holds(RECORD_HEAD_PASS, head_count <= (capture_seen ? BEATS_PER_PASS : 0))) begin
          report(RECORD_HEAD_PASS, lane, $sformatf("cycle %0d is head load %0d since the last capture", cycle, head_count));
        end
      end

      // record slots: one capture each per pass end, in slot order, for a pass that began
      // after the start
      if (pass_end_word) begin
        if (pass_end_seen) begin
          bound = pass_recorded ? 1 : 0;
          ok = 1'b1;
          for (int slot = 0; slot < 4; slot++) begin
            ok &= (slot_count[slot] == bound);
          end
          if (!holds(RECORD_SLOT_PASS, ok)) begin
            report(RECORD_SLOT_PASS, lane, $sformatf("slots captured %0d %0d %0d %0d times between the pass ends before cycle %0d, expected %0d",
                                                     slot_count[0], slot_count[1], slot_count[2], slot_count[3], cycle, bound));
          end
        end
        slot_count = '{default: 0};
        pass_end_seen = 1'b1;
        pass_recorded = pass_first_seen;
        record_age = 0;
      end else begin
        record_age++;
      end
      if (pass_first_word) begin
        pass_first_seen = 1'b1;
      end
      for (int slot = 0; slot < 4; slot++) begin
        if (slot_open[slot]) begin
          ok = pass_end_seen && pass_recorded && (record_age <= RECORD_WINDOW) && (slot_count[slot] == 0)
            && ((slot == 0) || (slot_count[slot - 1] == 1));
          if (!holds(RECORD_SLOT_TIME, ok)) begin
            report(RECORD_SLOT_TIME, lane, $sformatf("cycle %0d captures slot %0d, %s", cycle, slot,
                   !(pass_end_seen && pass_recorded) ? "with no recorded pass end since the start"
                                                      : $sformatf("%0d cycles after the pass-end word, capture %0d of the slot",
                                                                  record_age, slot_count[slot] + 1)));
          end
          slot_count[slot]++;
        end
      end

      // loop parameters: each copy once, with the first word of a batch
      if (batch_first_word) begin
        parameter_age = 0;
        parameter_count = '{default: 0};
      end else if (parameter_age >= 0) begin
        parameter_age++;
      end
      for (int copy = 0; copy < 3; copy++) begin
        if (parameter_open[copy]) begin
          ok = (parameter_age >= 1) && (parameter_count[copy] == 0);
          if (!holds(LOOP_PARAMETERS, ok)) begin
            report(LOOP_PARAMETERS, lane, $sformatf("cycle %0d loads the %s copy %s", cycle,
                   (copy == 0) ? "decay" : (copy == 1) ? "window" : "gains",
                   (parameter_age < 1) ? "outside the first word of a batch" : "a second time for one batch"));
          end
          parameter_count[copy]++;
        end
      end
      if (parameter_age == PARAMETER_WINDOW) begin
        ok = (parameter_count[0] == 1) && (parameter_count[1] == 1) && (parameter_count[2] == 1);
        if (!holds(LOOP_PARAMETERS, ok)) begin
          report(LOOP_PARAMETERS, lane, $sformatf("the batch's first word before cycle %0d loaded decay %0d, window %0d, gains %0d times",
                                                  cycle, parameter_count[0], parameter_count[1], parameter_count[2]));
        end
        parameter_age = -1;
      end

      // word copies: the a stage loads at the lane's word strobes, where the leaf of the
      // broadcast has just loaded a word, and the b stage one cycle later, which is a clk_div2
      // edge only at a start, when the head does not load
      expect_open(STAGE_A, lane, cycle, stage_a_open, word_first || lane_start);
      expect_open(STAGE_B, lane, cycle, stage_b_open, stage_a_before);
      if (stage_b_open) begin
        if (!holds(STAGE_B, !div2_last || (start && !head_open))) begin
          report(STAGE_B, lane, $sformatf("cycle %0d: the b stage loads at a clk_div2 edge", cycle));
        end
      end
      stage_a_before = stage_a_open;

      // read word: the cycle after each read at the memory, unless a start dropped the read
      expect_open(READ_WORD, lane, cycle, read_word_open, read_before && !start_last);

      // memory port: the port loads for every cycle of a memory access, and only around an
      // access or a read's data on its way to the prefetch buffer
      if (memory_enable || (memory_before && !memory_enable)) begin
        if (!holds(MEMORY_PORT, port_open_before)) begin
          report(MEMORY_PORT, lane, $sformatf("cycle %0d: the memory's port changed without its gate", cycle));
        end
      end
      allow_open(MEMORY_PORT, lane, cycle - 1, port_open_before,
                 memory_before || memory_enable || read_before_2 || port_read_before_2 || start_last);
      if (memory_port_open && seed_write_now(prefetch_open)) begin
        void'(holds(MEMORY_PORT, 1'b0));
        report(MEMORY_PORT, lane, $sformatf("cycle %0d: the port opens for a seed write", cycle));
      end
      port_open_before = memory_port_open;
      port_read_before_2 = read_before_2;
      read_before_2 = read_before;
      read_before = memory_read;
      memory_before = memory_enable;
      start_last = start;

      // access sequencing: a start, an access in progress or waiting, or a request for one
      expect_open(ACCESS, lane, cycle, access_open,
                  start || access_busy || writeback_pending || prefetch_pending || capture_last || prefetch_request);

      // square: it loads whenever its value changes, and otherwise only for a signal event,
      // a change of the word's kind, or the first background event after the window copy
      // loaded
      if (square_open || (next_square !== square)) begin
        if (!holds(SQUARE, square_open || (next_square === square))) begin
          report(SQUARE, lane, $sformatf("cycle %0d: the square changes with its gate closed", cycle));
        end
      end
      word_kind = signal_hit ? KIND_SIGNAL : background_hit ? KIND_BACKGROUND : KIND_NONE;
      allow_open(SQUARE, lane, cycle, square_open,
                 (word_kind == KIND_SIGNAL) || (word_kind != square_kind)
                 || ((word_kind == KIND_BACKGROUND) && window_fresh));
      if (window_loaded) begin
        window_fresh = 1'b1;
      end else if (square_open && background_hit) begin
        window_fresh = 1'b0;
      end
      if (square_open) begin
        square_kind = word_kind;
      end

      // record control: a flush, the capture of slot 3, or a clk_div2 edge at which a beat is
      // put on the bus, taken, waiting or flushed
      expect_open(RECORD_CONTROL, lane, cycle, control_open,
                  start || capture_last
                  || (div2_last && (flush_pending || ((!rec_valid || rec_ready) && (rec_valid || (pending != 4'd0))))));
      if (head_open) begin
        if (!holds(RECORD_CONTROL, control_open)) begin
          report(RECORD_CONTROL, lane, $sformatf("cycle %0d: a beat is put on the bus without the control gate", cycle));
        end
      end

      // seed control: a start, the lane offset count, or a seed write
      expect_open(SEED_CONTROL, lane, cycle, seed_control_open,
                  start || seed_loading || (!seed_ready && (seed_steps_left != 3'd0)) || seed_advance);
      if (seed_write_now(prefetch_open)) begin
        if (!holds(SEED_CONTROL, seed_control_open)) begin
          report(SEED_CONTROL, lane, $sformatf("cycle %0d: a seed write without the seed control gate", cycle));
        end
      end

      // a start ends every interval; the cycle's own loads belong to the interval it ends
      if (start) begin
        if (!holds(PREFETCH_ONCE, word_list(prefetch_count, 1, 1'b1) == "")) begin
          report(PREFETCH_ONCE, lane, $sformatf("the start at cycle %0d follows a fill with%s", cycle,
                                                word_list(prefetch_count, 1, 1'b1)));
        end
        if (pass_end_seen) begin
          ok = 1'b1;
          for (int slot = 0; slot < 4; slot++) begin
            ok &= (slot_count[slot] <= (pass_recorded ? 1 : 0));
          end
          if (!holds(RECORD_SLOT_PASS, ok)) begin
            report(RECORD_SLOT_PASS, lane, $sformatf("slots captured %0d %0d %0d %0d times before the start at cycle %0d",
                                                     slot_count[0], slot_count[1], slot_count[2], slot_count[3], cycle));
          end
        end
        if (!holds(GROUP_SEED, group_seed_count <= ((seed_slots == 0) ? OFFSET_STEPS : 1))) begin
          report(GROUP_SEED, lane, $sformatf("%0d loads before the start at cycle %0d", group_seed_count, cycle));
        end
        prefetch_count = '{default: 0};
        seed_slots = 0;
        group_seed_count = 0;
        capture_seen = 1'b0;
        write_count = 0;
        head_count = 0;
        pass_first_seen = 1'b0;
        pass_end_seen = 1'b0;
        pass_recorded = 1'b0;
        slot_count = '{default: 0};
      end
    end
  end

endmodule
