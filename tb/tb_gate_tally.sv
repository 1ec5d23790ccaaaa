`timescale 1ns / 1ps

package tb_gate_tally;

  localparam int LANES = 8;
  localparam int BRANCHES = LANES / 2;
  localparam int LANE_GATES = 35;
  localparam int SEQUENCER_BASE = LANES * LANE_GATES;
  localparam int SEQUENCER_GATES = 2 + 2 * BRANCHES + 2 * LANES + 9;
  localparam int SCORER_BASE = SEQUENCER_BASE + SEQUENCER_GATES;
  localparam int SCORER_GATES = 17;
  localparam int INGEST_BASE = SCORER_BASE + SCORER_GATES;
  localparam int HANDOVER_BASE = INGEST_BASE + 1;
  localparam int REGS_BASE = HANDOVER_BASE + 3;
  localparam int GATES = REGS_BASE + 5;
  localparam int SHOWN_FAILURES = 20;

  // regions of the worst edge: the lanes, the spine and the scorer
  localparam int SPINE = LANES;
  localparam int SCORER = LANES + 1;
  localparam int REGIONS = LANES + 2;
  localparam int LANE_WORST = 344;
  localparam int SPINE_WORST = 1467;
  localparam int SCORER_WORST = 741;

  typedef enum int {
    PREFETCH_SHAPE,
    PREFETCH_READ,
    PREFETCH_SEED,
    PREFETCH_ONCE,
    WRITE_DATA_WRITE,
    WRITE_DATA_PASS,
    RECORD_SLOT_PASS,
    RECORD_SLOT_TIME,
    RECORD_HEAD_BEAT,
    RECORD_HEAD_PASS,
    SLOT_SEED,
    GROUP_SEED,
    LOOP_PARAMETERS,
    SEED_ROOT,
    PARAMETER_ROOT,
    WORD_CADENCE,
    WORD_STAGE,
    PARAMETER_STAGE,
    BROADCAST_VALUES,
    STAGE_A,
    STAGE_B,
    READ_WORD,
    MEMORY_PORT,
    ACCESS,
    SQUARE,
    RECORD_CONTROL,
    SEED_CONTROL,
    BATCH,
    FETCH,
    SPAN,
    BATCH_TIME,
    BATCH_BASE,
    MOVE,
    CAPTURE,
    ROOT_WORD,
    READ,
    SURVIVOR,
    LEAD,
    DECISION,
    COUNT,
    ENTRY,
    SCORE,
    LOOKUP,
    UPDATE,
    WRITE_WORD,
    SCORE_READ,
    PARAMETERS,
    TABLE_DATA,
    INGEST_EVENT,
    HANDOVER,
    REGISTER_FILE,
    PORT_READ_DATA,
    EDGE_LOAD,
    GATE_OPENED,
    RULES
  } rule_t;

  localparam string RULE_NAME [RULES] = '{
    "prefetch_shape", "prefetch_read", "prefetch_seed", "prefetch_once", "write_data_write",
    "write_data_pass", "record_slot_pass", "record_slot_time", "record_head_beat",
    "record_head_pass", "slot_seed", "group_seed", "loop_parameters", "seed_root",
    "parameter_root", "word_cadence", "word_stage", "parameter_stage", "broadcast_values",
    "stage_a", "stage_b", "read_word", "memory_port", "access", "square", "record_control",
    "seed_control", "batch", "fetch", "span", "batch_time", "batch_base", "move", "capture",
    "root_word", "read", "survivor", "lead", "decision", "count", "entry", "score", "lookup",
    "update", "write_word", "score_read", "parameters", "table_data", "ingest_event",
    "handover", "register_file", "port_read_data", "edge_load", "gate_opened"
  };

  string  gate_name [GATES];
  int     gate_registers [GATES];
  bit     gate_declared [GATES];
  longint opens [GATES];
  longint checked [RULES];
  longint failed [RULES];
  int     failures_shown = 0;
  longint cycles = 0;
  longint scan_cycles = 0;

  // gated registers that load at the clk_core edge in hand, by region
  longint edge_load [REGIONS];
  longint worst_load [REGIONS];
  longint worst_cycle [REGIONS];

  function automatic void declare(input int gate, input string name, input int registers);
    gate_name[gate] = name;
    gate_registers[gate] = registers;
    gate_declared[gate] = 1'b1;
  endfunction

  // counts one opening of a gate and the registers that it clocks in its region, with no
  // region for a gate on clk_hk
  function automatic void open_gate(input int gate, input int region, input bit is_open);
    if (is_open) begin
      opens[gate]++;
      if (region >= 0) begin
        edge_load[region] += gate_registers[gate];
      end
    end
  endfunction

  // counts one evaluation of a rule and returns whether it held
  function automatic bit holds(input rule_t rule, input bit condition);
    checked[rule]++;
    if (!condition) begin
      failed[rule]++;
    end
    return condition;
  endfunction

  function automatic void report(input rule_t rule, input string where, input string message);
    if (failures_shown < SHOWN_FAILURES) begin
      failures_shown++;
      $error("%s, %s: %s", RULE_NAME[rule], where, message);
    end else if (failures_shown == SHOWN_FAILURES) begin
      failures_shown++;
      $error("further gate activity failures are counted, not shown");
    end
  endfunction

  // the same enable seen by a rule: a gate that opens in a cycle in which the data flow
  // asks for it, and only then
  function automatic void expect_open(input rule_t rule, input string where, input longint cycle,
                                      input bit is_open, input bit expected);
    if (is_open || expected) begin
      if (!holds(rule, is_open == expected)) begin
        report(rule, where, $sformatf("cycle %0d: gate %0d, data flow %0d", cycle, is_open, expected));
      end
    end
  endfunction

  // a gate that may open only in the cycles that its events allow
  function automatic void allow_open(input rule_t rule, input string where, input longint cycle,
                                     input bit is_open, input bit allowed);
    if (is_open) begin
      if (!holds(rule, allowed)) begin
        report(rule, where, $sformatf("cycle %0d: gate open with no event of its own", cycle));
      end
    end
  endfunction

  function automatic longint total_failed();
    longint total = 0;
    for (int rule = 0; rule < RULES; rule++) begin
      total += failed[rule];
    end
    return total;
  endfunction

endpackage
