`timescale 1ns / 1ps

module tb_gate_scorer (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        start,
  input logic        read_edge,
  input logic        entry_valid,
  input logic        lookup_valid,
  input logic        update_valid,
  input logic        update_first,
  input logic        beat_valid,
  input logic        beat_loop,
  input logic        decide_pending,
  input logic        survivor_pending,
  input logic        table_flight_last,
  input logic        memory_enable,
  input logic        memory_write,
  input logic [16:0] gate_enable
);

  import tb_gate_tally::*;

  localparam int SURVIVOR_GATE = 0;
  localparam int SURVIVOR_TIME_GATE = 1;
  localparam int LEAD_GATE = 2;
  localparam int CHALLENGER_GATE = 3;
  localparam int DECISION_GATE = 4;
  localparam int COUNT_GATE = 5;
  localparam int ENTRY_GATE = 6;
  localparam int ENTRY_LOOP_GATE = 7;
  localparam int SCORE_GATE = 8;
  localparam int LOOKUP_GATE = 9;
  localparam int LOOKUP_LOOP_GATE = 10;
  localparam int UPDATE_GATE = 11;
  localparam int UPDATE_LOOP_GATE = 12;
  localparam int WRITE_WORD_GATE = 13;
  localparam int READ_WORD_GATE = 14;
  localparam int PARAMETERS_GATE = 15;
  localparam int TABLE_DATA_GATE = 16;

  localparam string NAME [SCORER_GATES] = '{
    "u_survivor_gate", "u_survivor_time_gate", "u_lead_gate", "u_challenger_gate", "u_decision_gate",
    "u_count_gate", "u_entry_gate", "u_entry_loop_gate", "u_score_gate", "u_lookup_gate",
    "u_lookup_loop_gate", "u_update_gate", "u_update_loop_gate", "u_write_word_gate",
    "u_read_word_gate", "u_parameters_gate", "u_table_data_gate"
  };
  localparam int REGISTERS [SCORER_GATES] = '{104, 64, 104, 73, 113, 42, 75, 73, 72, 75, 64, 75, 64, 64, 64, 76, 32};

  initial begin
    for (int gate = 0; gate < SCORER_GATES; gate++) begin
      declare(SCORER_BASE + gate, {"u_scorer.", NAME[gate]}, REGISTERS[gate]);
    end
  end

  logic [16:0] gate_open;

  assign gate_open = gate_enable & {17{!scan_en}};

  // the checks start once the core reset has acted
  bit     reset_seen = 1'b0;
  longint cycle;
  bit     read_before;
  bit     survivor_pending_before;
  logic [1:0] survivor_open_before;

  always @(posedge clk or negedge rst_n) begin : edge_checks
    bit read_slot_record;

    if (!rst_n) begin
      cycle = 0;
      read_before = 1'b0;
      survivor_pending_before = 1'b0;
      survivor_open_before = '0;
      reset_seen = 1'b1;
    end else if (reset_seen) begin
      cycle++;
      for (int gate = 0; gate < SCORER_GATES; gate++) begin
        open_gate(SCORER_BASE + gate, SCORER, gate_open[gate]);
      end

      // survivor: only in a decision cycle, and in the one that declares a survivor
      for (int gate = SURVIVOR_GATE; gate <= SURVIVOR_TIME_GATE; gate++) begin
        allow_open(SURVIVOR, NAME[gate], cycle, gate_open[gate], decide_pending);
      end
      if (survivor_pending && !survivor_pending_before) begin
        if (!holds(SURVIVOR, survivor_open_before == 2'b11)) begin
          report(SURVIVOR, "scorer", $sformatf("cycle %0d: a survivor was declared with its gates closed", cycle));
        end
      end
      survivor_pending_before = survivor_pending;
      survivor_open_before = gate_open[SURVIVOR_TIME_GATE:SURVIVOR_GATE];

      // ranking: each record in its read slot
      read_slot_record = read_edge && update_valid && !start;
      expect_open(LEAD, NAME[LEAD_GATE], cycle, gate_open[LEAD_GATE], read_slot_record);
      expect_open(LEAD, NAME[CHALLENGER_GATE], cycle, gate_open[CHALLENGER_GATE], read_slot_record);

      // batch end decision
      expect_open(DECISION, NAME[DECISION_GATE], cycle, gate_open[DECISION_GATE], decide_pending && !start);
      expect_open(COUNT, NAME[COUNT_GATE], cycle, gate_open[COUNT_GATE], start || decide_pending);

      // record assembly: a loop beat completes an entry, a score beat opens one
      expect_open(ENTRY, NAME[ENTRY_GATE], cycle, gate_open[ENTRY_GATE], beat_valid && beat_loop && !start);
      expect_open(ENTRY, NAME[ENTRY_LOOP_GATE], cycle, gate_open[ENTRY_LOOP_GATE], start || (beat_valid && beat_loop));
      expect_open(SCORE, NAME[SCORE_GATE], cycle, gate_open[SCORE_GATE], beat_valid && !beat_loop && !start);

      // record pipeline: a stage loads in a read slot only when a record comes in
      expect_open(LOOKUP, NAME[LOOKUP_GATE], cycle, gate_open[LOOKUP_GATE], read_edge && entry_valid);
      expect_open(LOOKUP, NAME[LOOKUP_LOOP_GATE], cycle, gate_open[LOOKUP_LOOP_GATE], read_edge && entry_valid);
      expect_open(UPDATE, NAME[UPDATE_GATE], cycle, gate_open[UPDATE_GATE], read_edge && lookup_valid);
      expect_open(UPDATE, NAME[UPDATE_LOOP_GATE], cycle, gate_open[UPDATE_LOOP_GATE], read_edge && lookup_valid);

      // score table: the write word in a record's write slot, the read word in the cycle
      // after each read
      expect_open(WRITE_WORD, NAME[WRITE_WORD_GATE], cycle, gate_open[WRITE_WORD_GATE], !read_edge && update_valid);
      expect_open(SCORE_READ, NAME[READ_WORD_GATE], cycle, gate_open[READ_WORD_GATE], read_before);
      read_before = memory_enable && !memory_write;

      // parameters with a batch's first record, and a register port's table read
      expect_open(PARAMETERS, NAME[PARAMETERS_GATE], cycle, gate_open[PARAMETERS_GATE],
                  !read_edge && update_valid && update_first);
      // checked in every cycle, since most runs read no score table entry
      if (!holds(TABLE_DATA, gate_open[TABLE_DATA_GATE] == table_flight_last)) begin
        report(TABLE_DATA, NAME[TABLE_DATA_GATE], $sformatf("cycle %0d: gate %0d, table read data %0d", cycle,
                                                            gate_open[TABLE_DATA_GATE], table_flight_last));
      end
    end
  end

endmodule
