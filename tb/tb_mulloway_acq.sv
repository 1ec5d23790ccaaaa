`timescale 1ns / 1ps

module tb_mulloway_acq;

  localparam int STIM_DEPTH = 1 << 18;
  localparam int RECORD_DEPTH = 1 << 10;
  localparam logic [63:0] STIM_FILL = '1;
  localparam logic [103:0] RECORD_FILL = '1;

  localparam logic [3:0] OP_END = 4'd0;
  localparam logic [3:0] OP_EVENT = 4'd1;
  localparam logic [3:0] OP_WRITE = 4'd2;
  localparam logic [3:0] OP_READ = 4'd3;
  localparam logic [3:0] OP_WAIT = 4'd4;
  localparam logic [3:0] OP_WAIT_BATCHES = 4'd5;
  localparam logic [3:0] OP_HANDOVER = 4'd6;
  localparam logic [3:0] OP_READ_MASKED = 4'd7;
  localparam logic [3:0] OP_READ_EITHER = 4'd8;

  // register map
  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_BATCHES = 16'h0003;
  localparam logic [15:0] ADDR_EVENTS = 16'h0004;
  localparam logic [15:0] ADDR_DROPS = 16'h0005;
  localparam logic [15:0] ADDR_BEST = 16'h0006;
  localparam logic [15:0] ADDR_BEST_METRIC = 16'h0007;
  localparam logic [15:0] ADDR_RIVAL_METRIC = 16'h0008;
  localparam logic [15:0] ADDR_REVISION = 16'h0009;
  localparam logic [15:0] ADDR_F_CENTER = 16'h0014;
  localparam logic [15:0] ADDR_TIMEOUT = 16'h0016;
  localparam logic [15:0] ADDR_MARGIN = 16'h0019;
  localparam logic [15:0] ADDR_SEPARATION = 16'h001A;
  localparam logic [15:0] ADDR_LOCK_BATCHES = 16'h001B;

  localparam logic [31:0] ID_VALUE = 32'h4D41_4351;
  localparam logic [31:0] F_CENTER_RESET = 32'h0041_8937;
  localparam logic [31:0] MARGIN_RESET = 32'h0100_0000;
  localparam logic [31:0] REVISION_VALUE = 32'h0000_0001;

  // writable registers from KP_SHIFT up: reset value and width
  localparam int WRITABLE_COUNT = 12;
  localparam logic [31:0] WRITABLE_RESET [WRITABLE_COUNT] = '{
    32'd2, 32'd20, 32'h0000_0800, 32'd5, 32'h0041_8937, 32'h0000_1000,
    32'h0000_1000, 32'd16, 32'd2, 32'h0100_0000, 32'h0000_3000, 32'd4
  };
  localparam int WRITABLE_WIDTH [WRITABLE_COUNT] = '{5, 5, 16, 5, 32, 32, 16, 8, 4, 32, 32, 8};

  localparam realtime RESET_MIN_NS = 160.0;
  localparam realtime HK_HALF_NS = 20.0;
  localparam int HK_TIMEOUT_CYCLES = 400;

  localparam int READY_LOW = 0;
  localparam int READY_ON_VALID = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_HIGH = 3;

  localparam int RESET_CORE = 0;
  localparam int RESET_HK = 1;
  localparam int RESET_BOTH = 2;

  localparam int ACCESS_WRITE_KEPT = 0;
  localparam int ACCESS_WRITE_DROPPED = 1;
  localparam int ACCESS_READ_KEPT = 2;
  localparam int ACCESS_TABLE_DROPPED = 3;

  // ports
  logic clk_core = 1'b0;
  logic clk_hk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic hk_rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic ts_valid = 1'b0;
  logic [31:0] ts_data = '0;
  logic ts_div2_phase;

  logic ho_valid;
  logic [31:0] ho_phase;
  logic [31:0] ho_freq;
  logic [15:0] ho_sig_rate;
  logic [15:0] ho_bkg_rate;
  logic [7:0] ho_index;
  logic ho_ready = 1'b0;
  logic ho_div4_phase;

  logic hk_req = 1'b0;
  logic hk_we = 1'b0;
  logic [15:0] hk_addr = '0;
  logic [31:0] hk_wdata = '0;
  logic hk_ack;
  logic [31:0] hk_rdata;

  mulloway_acq dut (
    .ts_valid      (ts_valid),
    .ts_data       (ts_data),
    .ts_div2_phase (ts_div2_phase),
    .ho_valid      (ho_valid),
    .ho_phase      (ho_phase),
    .ho_freq       (ho_freq),
    .ho_sig_rate   (ho_sig_rate),
    .ho_bkg_rate   (ho_bkg_rate),
    .ho_index      (ho_index),
    .ho_ready      (ho_ready),
    .ho_div4_phase (ho_div4_phase),
    .hk_req        (hk_req),
    .hk_we         (hk_we),
    .hk_addr       (hk_addr),
    .hk_wdata      (hk_wdata),
    .hk_ack        (hk_ack),
    .hk_rdata      (hk_rdata),
    .clk_core      (clk_core),
    .clk_hk        (clk_hk),
    .scan_clk      (scan_clk),
    .core_rst_n    (core_rst_n),
    .hk_rst_n      (hk_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  logic armed = 1'b0;
  int check_errors;

  tb_port_checks checks (
    .armed         (armed),
    .clk_core      (clk_core),
    .clk_hk        (clk_hk),
    .core_rst_n    (core_rst_n),
    .hk_rst_n      (hk_rst_n),
    .ts_div2_phase (ts_div2_phase),
    .ho_div4_phase (ho_div4_phase),
    .ho_valid      (ho_valid),
    .ho_ready      (ho_ready),
    .ho_phase      (ho_phase),
    .ho_freq       (ho_freq),
    .ho_sig_rate   (ho_sig_rate),
    .ho_bkg_rate   (ho_bkg_rate),
    .ho_index      (ho_index),
    .hk_req        (hk_req),
    .hk_we         (hk_we),
    .hk_ack        (hk_ack),
    .hk_rdata      (hk_rdata),
    .error_count   (check_errors)
  );

  // options
  string test_name = "";
  string case_dir = "tests/cases";
  int seed = 1;
  real period_ns = 7.692;
  real hk_offset_ns = 3.217;
  real watchdog_us = 6000.0;
  real reset_step_ns = 17.0;
  bit ready_random = 1'b0;
  bit measure = 1'b0;
  bit overflow = 1'b0;

  int errors = 0;
  bit finished = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("[%0t] ERROR: %s", $realtime, message);
    end
    if (errors >= 50) begin
      finish_bench();
    end
  endtask

  task automatic finish_bench();
    int total;
    if (!finished) begin
      finished = 1'b1;
      total = errors + check_errors;
      if (total == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("%0d errors (%0d from the port checks)", total, check_errors);
        $display("BENCH FAIL");
      end
      $finish;
    end
  endtask

  // clocks
  task automatic run_clocks();
    fork
      forever begin
        #(period_ns / 2.0);
        clk_core = ~clk_core;
      end
      begin
        #(hk_offset_ns);
        forever begin
          #(HK_HALF_NS);
          clk_hk = ~clk_hk;
        end
      end
    join_none
  endtask

  realtime hk_posedge_time = 0.0;
  realtime core_release_time = 0.0;

  always @(posedge clk_hk) begin
    hk_posedge_time = $realtime;
  end

  always @(posedge core_rst_n) begin
    core_release_time = $realtime;
  end

  // moves a reset edge at least 0.2 ns away from every clock edge
  function automatic realtime clear_of_edges(input realtime moment);
    realtime core_half;
    realtime core_phase;
    realtime hk_phase;
    core_half = period_ns / 2.0;
    for (int step = 0; step < 100; step++) begin
      core_phase = moment - core_half * $floor(moment / core_half);
      hk_phase = (moment - hk_offset_ns) - HK_HALF_NS * $floor((moment - hk_offset_ns) / HK_HALF_NS);
      if (core_phase > 0.2 && core_phase < core_half - 0.2 && hk_phase > 0.2 && hk_phase < HK_HALF_NS - 0.2) begin
        return moment;
      end
      moment += 0.13;
    end
    return moment;
  endfunction

  task automatic wait_until(input realtime moment);
    if (moment > $realtime) begin
      #(moment - $realtime);
    end
  endtask

  // RTL assertions
  // they stay off from the random start state until the first reset has acted. The release
  // register can start high under a synchronizer output that is already low, and simulation
  // clears it only at the next clk_core edge, so they come on one clk_core cycle into the reset.
  task automatic assertions_on_in_reset();
    fork
      begin
        @(posedge clk_core);
        @(negedge clk_core);
        $asserton;
      end
    join_none
  endtask

  // returns at the clk_core falling edge just after the next clk_div2 edge
  task automatic next_div2();
    int count;
    count = 0;
    @(negedge clk_core);
    while (ts_div2_phase !== 1'b1 && count < 8) begin
      @(negedge clk_core);
      count++;
    end
    if (count >= 8 && core_rst_n === 1'b1 && $realtime - core_release_time > 400.0) begin
      fail("ts_div2_phase does not run");
    end
    @(negedge clk_core);
  endtask

  // handover port: ho_ready changes in the cycle after each clk_div4 edge
  int ready_mode = READY_LOW;
  int taken_count = 0;
  logic [103:0] taken_record = '0;
  logic valid_at_last_div4 = 1'b0;
  logic div4_edge_passed = 1'b0;

  always @(negedge clk_core) begin
    if (div4_edge_passed) begin
      case (ready_mode)
        READY_ON_VALID: ho_ready = valid_at_last_div4;
        READY_RANDOM: ho_ready = 1'($urandom);
        READY_HIGH: ho_ready = 1'b1;
        default: ho_ready = 1'b0;
      endcase
      div4_edge_passed = 1'b0;
    end
    if (core_rst_n === 1'b1 && ho_div4_phase === 1'b1) begin
      if (ho_valid === 1'b1 && ho_ready) begin
        taken_record = {ho_phase, ho_freq, ho_sig_rate, ho_bkg_rate, ho_index};
        taken_count++;
        if (ready_mode != READY_HIGH) begin
          ready_mode = READY_LOW;
        end
      end
      valid_at_last_div4 = ho_valid === 1'b1;
      div4_edge_passed = 1'b1;
    end
  end

  // register port
  bit port_busy = 1'b0;
  bit stim_wants_port = 1'b0;

  task automatic port_acquire(input bit from_stim);
    if (from_stim) begin
      stim_wants_port = 1'b1;
    end
    while (port_busy || (!from_stim && stim_wants_port)) begin
      @(negedge clk_hk);
    end
    port_busy = 1'b1;
    if (from_stim) begin
      stim_wants_port = 1'b0;
    end
  endtask

  task automatic port_release();
    port_busy = 1'b0;
  endtask

  // waits for hk_ack with hk_req up; a controller reset with hk_rst_n may drop the request
  task automatic wait_ack(input bit drop_in_hk_reset, input logic [15:0] address, output bit acked);
    int waited;
    acked = 1'b0;
    waited = 0;
    forever begin
      @(negedge clk_hk);
      waited++;
      if (drop_in_hk_reset && hk_rst_n !== 1'b1) begin
        hk_req = 1'b0;
        hk_addr = 16'($urandom);
        hk_wdata = $urandom;
        wait (hk_rst_n === 1'b1);
        return;
      end
      if (hk_ack === 1'b1) begin
        acked = 1'b1;
        return;
      end
      if (waited > HK_TIMEOUT_CYCLES) begin
        fail($sformatf("no hk_ack for the access to 0x%04h", address));
        hk_req = 1'b0;
        return;
      end
    end
  endtask

  task automatic hk_transfer(
    input  logic        write,
    input  logic [15:0] address,
    input  logic [31:0] wdata,
    input  bit          drop_in_hk_reset,
    output logic [31:0] rdata,
    output bit          acked,
    output realtime     ack_time,
    output bit          repeated
  );
    int waited;
    int hold;
    acked = 1'b0;
    ack_time = 0.0;
    repeated = 1'b0;
    rdata = '0;
    @(negedge clk_hk);
    hk_we = write;
    hk_addr = address;
    hk_wdata = wdata;
    hk_req = 1'b1;
    wait_ack(drop_in_hk_reset, address, acked);
    if (!acked) begin
      return;
    end
    ack_time = hk_posedge_time;
    rdata = hk_rdata;

    // a slow controller keeps hk_req up for a while after hk_ack
    hold = ($urandom % 4 == 0) ? 6 + int'($urandom % 6) : int'($urandom % 3);
    while (hold > 0) begin
      @(negedge clk_hk);
      hold--;
      if (hk_ack !== 1'b1) begin
        // a reset took hk_ack back with hk_req still up, so the access is performed again
        repeated = 1'b1;
        wait_ack(drop_in_hk_reset, address, repeated);
        break;
      end
      if (!write && hk_rdata !== rdata) begin
        fail($sformatf("hk_rdata of the read of 0x%04h changed while hk_ack was high", address));
      end
    end
    hk_req = 1'b0;
    hk_we = 1'($urandom);
    hk_addr = 16'($urandom);
    hk_wdata = $urandom;
    waited = 0;
    while (hk_ack !== 1'b0) begin
      @(negedge clk_hk);
      waited++;
      if (waited > HK_TIMEOUT_CYCLES) begin
        fail("hk_ack stays high after hk_req fell");
        return;
      end
    end
  endtask

  int last_batches = -1;
  realtime batches_time [$];
  int batches_value [$];
  int batches_sent [$];
  int events_sent = 0;
  realtime last_event_time = 0.0;

  task automatic note_read(input logic [15:0] address, input logic [31:0] value);
    if (address == ADDR_BATCHES && int'(value) != last_batches) begin
      last_batches = int'(value);
      batches_time.push_back($realtime);
      batches_value.push_back(int'(value));
      batches_sent.push_back(events_sent);
    end
  endtask

  task automatic reg_access(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    bit acked;
    bit again;
    realtime ack_time;
    port_acquire(1'b1);
    hk_transfer(write, address, wdata, 1'b0, rdata, acked, ack_time, again);
    port_release();
    if (!write && acked) begin
      note_read(address, rdata);
    end
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    reg_access(1'b1, address, value, ignored);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    reg_access(1'b0, address, '0, value);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input string context_text);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     context_text, address, value, expected, mask));
    end
  endtask

  task automatic expect_reset_values(input string context_text, input bit skip_f_center);
    reg_expect(ADDR_ID, ID_VALUE, '1, context_text);
    reg_expect(ADDR_CTRL, 32'h0, '1, context_text);
    reg_expect(ADDR_STATUS, 32'h0, '1, context_text);
    reg_expect(ADDR_BATCHES, 32'h0, '1, context_text);
    reg_expect(ADDR_EVENTS, 32'h0, '1, context_text);
    reg_expect(ADDR_DROPS, 32'h0, '1, context_text);
    reg_expect(ADDR_BEST, 32'h0, '1, context_text);
    reg_expect(ADDR_BEST_METRIC, 32'h0, '1, context_text);
    reg_expect(ADDR_RIVAL_METRIC, 32'h0, '1, context_text);
    reg_expect(ADDR_REVISION, REVISION_VALUE, '1, context_text);
    for (int index = 0; index < WRITABLE_COUNT; index++) begin
      if (!(skip_f_center && 16'h0010 + 16'(index) == ADDR_F_CENTER)) begin
        reg_expect(16'h0010 + 16'(index), WRITABLE_RESET[index], '1, context_text);
      end
    end
  endtask

  // batch poller of the workload measurement
  bit polling = 1'b0;
  bit poller_idle = 1'b1;

  task automatic poll_batches();
    logic [31:0] value;
    bit acked;
    bit again;
    realtime ack_time;
    forever begin
      if (!polling) begin
        poller_idle = 1'b1;
        wait (polling);
      end
      poller_idle = 1'b0;
      port_acquire(1'b0);
      hk_transfer(1'b0, ADDR_BATCHES, '0, 1'b0, value, acked, ack_time, again);
      port_release();
      if (acked) begin
        note_read(ADDR_BATCHES, value);
      end
      @(negedge clk_hk);
    end
  endtask

  task automatic report_rate();
    int first;
    int last;
    realtime span_us;
    real rate;
    real offered;
    first = -1;
    last = -1;
    foreach (batches_value[index]) begin
      if (batches_value[index] >= 1 && batches_time[index] <= last_event_time) begin
        if (first < 0) begin
          first = index;
        end
        last = index;
      end
    end
    if (first < 0 || batches_value[last] - batches_value[first] < 3) begin
      fail("workload: fewer than three batches were scored while events were offered");
      return;
    end
    span_us = (batches_time[last] - batches_time[first]) / 1000.0;
    rate = 64.0 * real'(batches_value[last] - batches_value[first]) / span_us;
    offered = real'(batches_sent[last] - batches_sent[first]) / span_us;
    $display("workload window: batches %0d to %0d over %.3f us, offered %.3f events/us",
             batches_value[first], batches_value[last], span_us, offered);
    $display("FIGURE events_per_us %.3f", rate);
  endtask

  // case runner
  logic [63:0] stim [STIM_DEPTH];
  logic [103:0] records [RECORD_DEPTH];

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic bring_up();
    #0.5;
    core_rst_n = 1'b0;
    hk_rst_n = 1'b0;
    assertions_on_in_reset();
    #1.0;
    armed = 1'b1;
    #(250.3);
    hk_rst_n = 1'b1;
    #(2.1);
    core_rst_n = 1'b1;
    repeat (32) @(negedge clk_core);
  endtask

  // in the reset run the block is already out of reset, and the case's last record is left
  // pending for the run to take
  int pending_record = -1;

  task automatic run_case(input string name, input bit in_reset_run = 1'b0);
    string stim_path;
    string record_path;
    logic [63:0] word;
    logic [3:0] op;
    logic [27:0] arg;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] updated;
    int record_total;
    int index;
    int timeout_register;
    bit run_active;
    bit aligned;
    bit done;
    realtime deadline;
    realtime batch_ns;
    int taken_start;
    int record_base;
    int left_pending;

    stim_path = {case_dir, "/", name, ".stim.hex"};
    record_path = {case_dir, "/", name, ".expect.hex"};
    if (!file_exists(stim_path)) begin
      fail($sformatf("no stimulus file %s", stim_path));
      return;
    end
    if (!file_exists(record_path)) begin
      fail($sformatf("no expect file %s", record_path));
      return;
    end
    for (int line = 0; line < STIM_DEPTH; line++) begin
      stim[line] = STIM_FILL;
    end
    for (int line = 0; line < RECORD_DEPTH; line++) begin
      records[line] = RECORD_FILL;
    end
    $readmemh(stim_path, stim);
    $readmemh(record_path, records);
    record_total = 0;
    while (record_total < RECORD_DEPTH && records[record_total] !== RECORD_FILL) begin
      record_total++;
    end

    if (!in_reset_run) begin
      bring_up();
    end
    record_base = taken_count;
    if (measure) begin
      polling = 1'b1;
    end

    timeout_register = 32'h1000;
    run_active = 1'b0;
    aligned = 1'b0;
    done = 1'b0;
    index = 0;
    while (!done) begin
      if (index >= STIM_DEPTH) begin
        fail("stimulus has no END");
        break;
      end
      word = stim[index];
      op = word[63:60];
      arg = word[59:32];
      data = word[31:0];
      batch_ns = (2560.0 + 2.0 * real'(timeout_register)) * period_ns;
      case (op)
        OP_END: begin
          done = 1'b1;
        end
        OP_EVENT: begin
          if (!aligned) begin
            next_div2();
            aligned = 1'b1;
          end
          repeat (arg) next_div2();
          ts_data = data;
          ts_valid = 1'b1;
          next_div2();
          ts_valid = 1'b0;
          ts_data = $urandom;
          if (run_active) begin
            events_sent++;
          end
          last_event_time = $realtime;
        end
        OP_WRITE: begin
          if (arg[27:16] != 0) begin
            fail($sformatf("stimulus word %0d: address 0x%07h out of range", index, arg));
          end
          reg_write(arg[15:0], data);
          aligned = 1'b0;
          if (arg[15:0] == ADDR_CTRL) begin
            if (data[0] && !run_active) begin
              events_sent = 0;
            end
            run_active = data[0];
          end
          if (arg[15:0] == ADDR_TIMEOUT) begin
            timeout_register = int'(data[15:0]);
          end
        end
        OP_READ, OP_READ_MASKED: begin
          mask = '1;
          if (op == OP_READ_MASKED) begin
            if (index + 1 >= STIM_DEPTH || stim[index + 1][63:60] != OP_READ_MASKED
                || stim[index + 1][59:32] != 28'hFFFFFFF) begin
              fail($sformatf("stimulus word %0d: READ_MASKED without its mask word", index));
              done = 1'b1;
            end else begin
              mask = stim[index + 1][31:0];
              index++;
            end
          end
          if (!done) begin
            reg_read(arg[15:0], value);
            aligned = 1'b0;
            if ((value & mask) !== (data & mask)) begin
              fail($sformatf("stimulus word %0d: register 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                             index, arg[15:0], value, data, mask));
            end
          end
        end
        // a read that meets an update returns one of two whole words, never a mix
        OP_READ_EITHER: begin
          if (index + 1 >= STIM_DEPTH || stim[index + 1][63:60] != OP_READ_EITHER
              || stim[index + 1][59:32] != 28'hFFFFFFF) begin
            fail($sformatf("stimulus word %0d: READ_EITHER without its second word", index));
            done = 1'b1;
          end else begin
            updated = stim[index + 1][31:0];
            index++;
            reg_read(arg[15:0], value);
            aligned = 1'b0;
            if (value !== data && value !== updated) begin
              fail($sformatf("stimulus word %0d: register 0x%04h reads 0x%08h, neither 0x%08h before the update nor 0x%08h after it",
                             index - 1, arg[15:0], value, data, updated));
            end
          end
        end
        OP_WAIT: begin
          if (!aligned) begin
            next_div2();
            aligned = 1'b1;
          end
          repeat (arg) next_div2();
        end
        OP_WAIT_BATCHES: begin
          deadline = $realtime + 20000.0 + real'(data + 2) * batch_ns;
          forever begin
            reg_read(ADDR_BATCHES, value);
            if (value >= data) begin
              break;
            end
            if ($realtime > deadline) begin
              fail($sformatf("stimulus word %0d: BATCHES stays at %0d, waiting for %0d", index, value, data));
              break;
            end
          end
          aligned = 1'b0;
        end
        OP_HANDOVER: begin
          if (int'(arg) >= record_total) begin
            fail($sformatf("stimulus word %0d: no expect record %0d", index, arg));
          end else begin
            if (int'(arg) != taken_count - record_base) begin
              fail($sformatf("stimulus word %0d: record %0d taken as number %0d", index, arg, taken_count - record_base));
            end
            taken_start = taken_count;
            ready_mode = ready_random ? READY_RANDOM : READY_ON_VALID;
            deadline = $realtime + 20000.0 + 10.0 * batch_ns;
            while (taken_count == taken_start && $realtime < deadline) begin
              @(negedge clk_core);
            end
            if (taken_count == taken_start) begin
              ready_mode = READY_LOW;
              fail($sformatf("stimulus word %0d: no handover record %0d", index, arg));
            end else if (taken_record !== records[arg]) begin
              fail($sformatf("record %0d: phase %08h freq %08h sig %04h bkg %04h index %0d, expected phase %08h freq %08h sig %04h bkg %04h index %0d",
                             arg, taken_record[103:72], taken_record[71:40], taken_record[39:24],
                             taken_record[23:8], taken_record[7:0], records[arg][103:72],
                             records[arg][71:40], records[arg][39:24], records[arg][23:8],
                             records[arg][7:0]));
            end
          end
          aligned = 1'b0;
        end
        default: begin
          fail($sformatf("stimulus word %0d: unknown operation %0h", index, op));
          done = 1'b1;
        end
      endcase
      index++;
    end

    // end of the case
    polling = 1'b0;
    wait (poller_idle);
    left_pending = in_reset_run ? 1 : 0;
    if (taken_count - record_base != record_total - left_pending) begin
      fail($sformatf("%0d handover records taken, %0d expected from the expect file", taken_count - record_base,
                     record_total - left_pending));
    end
    if (in_reset_run) begin
      pending_record = record_total - 1;
    end else if (ho_valid !== 1'b0) begin
      fail("a handover record is presented that the case does not take");
    end
    reg_read(ADDR_EVENTS, value);
    reg_read(ADDR_DROPS, mask);
    if (64'(value) + 64'(mask) != 64'(events_sent)) begin
      fail($sformatf("EVENTS %0d + DROPS %0d, but %0d events were sent since the start", value, mask, events_sent));
    end
    if (overflow && mask == 0) begin
      fail("the overflow burst dropped no event");
    end
    $display("case %s: %0d stimulus words, %0d events since the start, %0d written, %0d dropped, %0d records",
             name, index, events_sent, value, mask, taken_count - record_base);
    if (measure) begin
      report_rate();
    end
  endtask

  // reset run
  bit traffic_on = 1'b0;
  bit traffic_idle = 1'b1;
  int traffic_sent = 0;
  logic [31:0] traffic_time = 32'h0010_0000;
  logic [31:0] f_center_now = F_CENTER_RESET;
  realtime handshake_ns = 0.0;

  task automatic traffic();
    int gap;
    forever begin
      if (!traffic_on) begin
        traffic_idle = 1'b1;
        ts_valid = 1'b0;
        wait (traffic_on);
      end
      traffic_idle = 1'b0;
      gap = 2 + int'($urandom % 40);
      repeat (gap) next_div2();
      traffic_time = traffic_time + 32'd8000 + ($urandom % 4000);
      ts_data = traffic_time;
      ts_valid = 1'b1;
      next_div2();
      ts_valid = 1'b0;
      ts_data = $urandom;
      traffic_sent++;
    end
  endtask

  task automatic traffic_stop();
    traffic_on = 1'b0;
    wait (traffic_idle);
  endtask

  task automatic start_acquisition();
    traffic_stop();
    reg_write(ADDR_CTRL, 32'h1);
    traffic_sent = 0;
    traffic_on = 1'b1;
  endtask

  task automatic assert_reset(input int kind);
    if (kind != RESET_HK) begin
      core_rst_n = 1'b0;
    end
    if (kind != RESET_CORE) begin
      hk_rst_n = 1'b0;
    end
  endtask

  task automatic release_reset();
    core_rst_n = 1'b1;
    hk_rst_n = 1'b1;
  endtask

  function automatic string reset_name(input int kind);
    case (kind)
      RESET_CORE: return "core";
      RESET_HK: return "hk";
      default: return "core and hk";
    endcase
  endfunction

  function automatic string access_name(input int access);
    case (access)
      ACCESS_WRITE_KEPT: return "write";
      ACCESS_WRITE_DROPPED: return "dropped write";
      ACCESS_TABLE_DROPPED: return "dropped score-table read";
      default: return "read";
    endcase
  endfunction

  // one reset of the given kind, a given time into a register access
  task automatic reset_in_access(input int kind, input realtime offset, input int access, input bit full_check);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] rdata;
    logic [31:0] first_read;
    logic [31:0] value;
    bit acked;
    bit again;
    bit repeated;
    bit first_acked;
    bit transfer_done;
    realtime ack_time;
    realtime first_time;
    realtime reset_time;
    realtime release_time;
    string label;

    label = $sformatf("%s reset %.1f ns into a %s", reset_name(kind), offset, access_name(access));

    if (kind != RESET_HK) begin
      reg_write(ADDR_TIMEOUT, 32'd24);
      start_acquisition();
      #(500.0 + real'($urandom % 6000));
    end

    old_value = f_center_now;
    new_value = ~old_value;
    transfer_done = 1'b0;
    first_acked = 1'b0;
    first_read = '0;
    port_acquire(1'b1);
    fork
      begin
        if (access == ACCESS_READ_KEPT) begin
          hk_transfer(1'b0, ADDR_ID, '0, 1'b0, rdata, acked, ack_time, repeated);
        end else if (access == ACCESS_TABLE_DROPPED) begin
          hk_transfer(1'b0, 16'h0100 + 16'($urandom % 512), '0, 1'b1, rdata, acked, ack_time, repeated);
        end else begin
          hk_transfer(1'b1, ADDR_F_CENTER, new_value, access == ACCESS_WRITE_DROPPED, rdata, acked, ack_time, repeated);
        end
        transfer_done = 1'b1;
      end
      begin
        wait (hk_req === 1'b1);
        reset_time = clear_of_edges($realtime + offset);
        wait_until(reset_time);
        assert_reset(kind);
        wait_until(clear_of_edges(reset_time + RESET_MIN_NS));
        release_reset();
        release_time = $realtime;
        // an access in the first clk_hk cycle after the reset
        if (transfer_done) begin
          hk_transfer(1'b0, ADDR_ID, '0, 1'b0, value, first_acked, first_time, again);
          if (!first_acked || value !== ID_VALUE) begin
            fail($sformatf("%s: the read of ID right after the reset returns 0x%08h", label, value));
          end
        end
      end
    join
    if (access == ACCESS_WRITE_DROPPED && !acked) begin
      hk_transfer(1'b0, ADDR_F_CENTER, '0, 1'b0, first_read, first_acked, first_time, again);
      if (first_read !== old_value && first_read !== new_value) begin
        fail($sformatf("%s: F_CENTER reads 0x%08h right after the reset, neither 0x%08h nor 0x%08h",
                       label, first_read, old_value, new_value));
      end
    end
    // the abandoned read may still be waiting for the score table, and must not answer this one
    if (access == ACCESS_TABLE_DROPPED && !acked) begin
      hk_transfer(1'b0, ADDR_ID, '0, 1'b0, first_read, first_acked, first_time, again);
      if (!first_acked || first_read !== ID_VALUE) begin
        fail($sformatf("%s: the read of ID right after the reset returns 0x%08h", label, first_read));
      end
    end
    port_release();

    if (access != ACCESS_WRITE_DROPPED && access != ACCESS_TABLE_DROPPED && !acked) begin
      fail($sformatf("%s: a request still raised was not performed after the reset", label));
    end
    if (access == ACCESS_READ_KEPT) begin
      if (acked && rdata !== ID_VALUE) begin
        fail($sformatf("%s: ID reads 0x%08h", label, rdata));
      end
    end else if (access != ACCESS_TABLE_DROPPED) begin
      reg_read(ADDR_F_CENTER, value);
      if (kind == RESET_HK) begin
        if (access == ACCESS_WRITE_KEPT || acked) begin
          if (value !== new_value) begin
            fail($sformatf("%s: F_CENTER reads 0x%08h, expected 0x%08h", label, value, new_value));
          end
        end else if (value !== first_read) begin
          fail($sformatf("%s: F_CENTER reads 0x%08h, first 0x%08h", label, value, first_read));
        end
      end else begin
        if (acked && !repeated && ack_time < release_time) begin
          if (value !== F_CENTER_RESET) begin
            fail($sformatf("%s: write acknowledged before the reset ended, F_CENTER reads 0x%08h", label, value));
          end
        end else if (value !== new_value) begin
          fail($sformatf("%s: F_CENTER reads 0x%08h, expected the repeated write 0x%08h", label, value, new_value));
        end
      end
      f_center_now = value;
    end
    if (kind == RESET_HK) begin
      reg_expect(ADDR_CTRL, 32'h1, '1, label);
      reg_expect(ADDR_TIMEOUT, 32'd24, '1, label);
    end else begin
      if (ho_valid !== 1'b0) begin
        fail($sformatf("%s: ho_valid high after the reset", label));
      end
      if (full_check) begin
        expect_reset_values(label, 1'b1);
      end else begin
        reg_expect(ADDR_CTRL, 32'h0, '1, label);
        reg_expect(ADDR_EVENTS, 32'h0, '1, label);
        reg_expect(ADDR_TIMEOUT, 32'h1000, '1, label);
      end
    end
  endtask

  // records after a reset
  // the reset case starts from the state that a core reset leaves, so its expected survivor
  // comes from a model started afresh with every register at its default
  int records_compared = 0;
  int taken_at_first_reset = 0;

  task automatic take_expected_record(input string label);
    int taken_before;
    realtime deadline;
    logic [103:0] expected;
    deadline = $realtime + 20000.0;
    while (ho_valid !== 1'b1 && $realtime < deadline) begin
      @(negedge clk_core);
    end
    taken_before = taken_count;
    ready_mode = READY_ON_VALID;
    deadline = $realtime + 2000.0;
    while (taken_count == taken_before && $realtime < deadline) begin
      @(negedge clk_core);
    end
    if (taken_count == taken_before) begin
      ready_mode = READY_LOW;
      fail($sformatf("%s: the pending record was not taken", label));
      return;
    end
    records_compared++;
    expected = (pending_record >= 0) ? records[pending_record] : RECORD_FILL;
    if (taken_record !== expected) begin
      fail($sformatf("%s: record phase %08h freq %08h sig %04h bkg %04h index %0d, expected phase %08h freq %08h sig %04h bkg %04h index %0d",
                     label, taken_record[103:72], taken_record[71:40], taken_record[39:24], taken_record[23:8],
                     taken_record[7:0], expected[103:72], expected[71:40], expected[39:24], expected[23:8],
                     expected[7:0]));
    end
  endtask

  // a write to F_CENTER that a core reset interrupted is performed again after it, so the
  // default is written back before the case
  task automatic replay_after_reset(input string label);
    int mode;
    mode = ready_mode;
    traffic_stop();
    ready_mode = READY_LOW;
    reg_write(ADDR_F_CENTER, F_CENTER_RESET);
    f_center_now = F_CENTER_RESET;
    run_case("reset", 1'b1);
    take_expected_record(label);
    reg_write(ADDR_CTRL, 32'h0);
    ready_mode = mode;
  endtask

  task automatic reset_sweep(input int kind);
    int steps;
    int access;
    realtime offset;
    steps = int'((handshake_ns + 80.0) / reset_step_ns) + 1;
    for (int step = 0; step < steps; step++) begin
      offset = real'(step) * reset_step_ns + real'($urandom % 1000) * reset_step_ns / 2000.0;
      if (kind == RESET_HK) begin
        access = step % 3;
      end else begin
        access = (step % 2 == 0) ? ACCESS_WRITE_KEPT : ACCESS_READ_KEPT;
      end
      reset_in_access(kind, offset, access, step % 4 == 0);
      if (kind != RESET_HK && (step % 4 == 0 || step == steps - 1)) begin
        replay_after_reset($sformatf("reset case after %s reset %0d of the sweep", reset_name(kind), step));
      end
    end
    $display("reset run: %0d %s resets swept across the register handshake", steps, reset_name(kind));
  endtask

  // a score-table read waits behind the scorer's record drains, up to 64 clk_div2 cycles
  task automatic table_reset_sweep();
    int steps;
    realtime offset;
    steps = int'((handshake_ns + 80.0) / reset_step_ns) + 1;
    for (int step = 0; step < steps; step++) begin
      offset = real'(step) * reset_step_ns + real'($urandom % 1000) * reset_step_ns / 2000.0;
      reset_in_access(RESET_HK, offset, ACCESS_TABLE_DROPPED, 1'b0);
    end
    $display("reset run: %0d hk resets swept across score-table reads", steps);
  endtask

  task automatic run_resets();
    logic [31:0] value;
    logic [31:0] written;
    bit acked;
    bit again;
    realtime ack_time;
    realtime start;
    realtime deadline;

    // random start, with a read of ID raised before the first reset
    core_rst_n = 1'b1;
    hk_rst_n = 1'b1;
    hk_we = 1'b0;
    hk_addr = ADDR_ID;
    hk_req = 1'b1;
    ho_ready = 1'($urandom);
    ts_valid = 1'($urandom);
    ts_data = $urandom;
    #(50.0 + real'($urandom % 400));

    // both resets together at their minimum length
    start = clear_of_edges($realtime);
    wait_until(start);
    assert_reset(RESET_BOTH);
    assertions_on_in_reset();
    #1.0;
    armed = 1'b1;
    taken_at_first_reset = taken_count;
    wait_until(clear_of_edges(start + RESET_MIN_NS));
    release_reset();
    port_busy = 1'b1;
    deadline = $realtime + 4000.0;
    while (hk_ack !== 1'b1 && $realtime < deadline) begin
      @(negedge clk_hk);
    end
    if (hk_ack !== 1'b1) begin
      fail("a read raised through the first reset is not performed");
    end else if (hk_rdata !== ID_VALUE) begin
      fail($sformatf("the read raised through the first reset returns 0x%08h", hk_rdata));
    end
    hk_req = 1'b0;
    while (hk_ack !== 1'b0) begin
      @(negedge clk_hk);
    end
    port_busy = 1'b0;
    ts_valid = 1'b0;
    ho_ready = 1'b0;
    if (ho_valid !== 1'b0) begin
      fail("ho_valid high after the first reset");
    end
    expect_reset_values("first reset", 1'b0);
    for (logic [15:0] address = 16'h000A; address <= 16'h000F; address++) begin
      reg_expect(address, 32'h0, '1, "unused address");
    end
    reg_expect(16'h001C, 32'h0, '1, "unused address");
    reg_expect(16'h00FF, 32'h0, '1, "unused address");
    reg_expect(16'h0300, 32'h0, '1, "unused address");
    reg_expect(16'hFFFF, 32'h0, '1, "unused address");

    // register file, and the length of one handshake
    port_acquire(1'b1);
    @(negedge clk_hk);
    start = $realtime;
    hk_transfer(1'b0, ADDR_ID, '0, 1'b0, value, acked, ack_time, again);
    port_release();

    // hk_req rises one clk_hk cycle after start, and hk_ack takes about as long to fall as to rise
    handshake_ns = 2.0 * (ack_time - start - 2.0 * HK_HALF_NS) + 2.0 * HK_HALF_NS;
    $display("reset run: hk_ack rises %.1f ns after hk_req, sweep over %.1f ns",
             ack_time - start - 2.0 * HK_HALF_NS, handshake_ns + 80.0);
    for (int index = 0; index < WRITABLE_COUNT; index++) begin
      written = $urandom;
      reg_write(16'h0010 + 16'(index), written);
      reg_expect(16'h0010 + 16'(index), written & ((64'd1 << WRITABLE_WIDTH[index]) - 1), '1, "write and read back");
    end
    reg_write(ADDR_CTRL, 32'hFFFF_FFFE);
    reg_expect(ADDR_CTRL, 32'h0, '1, "write and read back");
    for (logic [15:0] address = ADDR_ID; address <= ADDR_REVISION; address++) begin
      if (address != ADDR_CTRL) begin
        reg_write(address, $urandom);
      end
    end
    reg_write(16'h001C, $urandom);
    reg_write(16'h0300, $urandom);
    reg_expect(ADDR_ID, ID_VALUE, '1, "write to a read-only register");
    reg_expect(ADDR_STATUS, 32'h0, '1, "write to a read-only register");
    reg_expect(ADDR_BATCHES, 32'h0, '1, "write to a read-only register");
    reg_expect(ADDR_EVENTS, 32'h0, '1, "write to a read-only register");
    reg_expect(ADDR_RIVAL_METRIC, 32'h0, '1, "write to a read-only register");
    reg_expect(ADDR_REVISION, REVISION_VALUE, '1, "write to a read-only register");
    reg_expect(16'h001C, 32'h0, '1, "write to an unused address");
    reg_expect(16'h0300, 32'h0, '1, "write to an unused address");
    for (int index = 0; index < WRITABLE_COUNT; index++) begin
      reg_write(16'h0010 + 16'(index), WRITABLE_RESET[index]);
    end

    // the reset case: no rival exists, one batch of lead is enough, and the survivor stays
    // pending through the hk resets
    run_case("reset", 1'b1);
    deadline = $realtime + 20000.0;
    while (ho_valid !== 1'b1 && $realtime < deadline) begin
      @(negedge clk_core);
    end
    if (ho_valid !== 1'b1) begin
      fail("no survivor at the end of the reset case");
    end
    reg_expect(ADDR_STATUS, 32'h7, 32'h7, "survivor pending");

    // a new start keeps the pending record and clears LOCKED
    traffic_stop();
    reg_write(ADDR_CTRL, 32'h0);
    start_acquisition();
    reg_expect(ADDR_STATUS, 32'h6, 32'h7, "start with a record pending");

    // hk_rst_n alone: acquisition, registers and handover go on
    reset_sweep(RESET_HK);
    traffic_stop();
    #2000.0;
    reg_read(ADDR_EVENTS, value);
    reg_read(ADDR_DROPS, written);
    if (64'(value) + 64'(written) != 64'(traffic_sent)) begin
      fail($sformatf("hk resets: EVENTS %0d + DROPS %0d, but %0d events were sent", value, written, traffic_sent));
    end
    reg_expect(ADDR_LOCK_BATCHES, 32'd1, '1, "after the hk resets");
    reg_expect(ADDR_SEPARATION, 32'hFFFF_FFFF, '1, "after the hk resets");
    if (ho_valid !== 1'b1) begin
      fail("the pending record did not outlast the hk resets");
    end
    take_expected_record("reset case after the first reset and the hk resets");

    // core_rst_n alone with a record pending, then swept, then both resets together
    deadline = $realtime + 200000.0;
    while (ho_valid !== 1'b1 && $realtime < deadline) begin
      @(negedge clk_core);
    end
    if (ho_valid !== 1'b1) begin
      fail("no second survivor within 200 us of traffic");
    end
    reset_in_access(RESET_CORE, 100.0, ACCESS_READ_KEPT, 1'b1);
    replay_after_reset("reset case after the core reset with a record pending");
    ready_mode = READY_HIGH;
    reset_sweep(RESET_CORE);
    reset_sweep(RESET_BOTH);

    // hk_rst_n alone during score-table reads, with records draining; no model follows this
    // traffic, so its survivors are left pending
    ready_mode = READY_LOW;
    reg_write(ADDR_TIMEOUT, 32'd24);
    start_acquisition();
    #(20000.0);
    table_reset_sweep();
    traffic_stop();
    ready_mode = READY_LOW;

    // every record taken after the first reset must have been compared, while one taken from
    // the random start means nothing. The second survivor also comes from traffic that no
    // model follows, and a core reset drops it.
    if (taken_count - taken_at_first_reset != records_compared) begin
      fail($sformatf("%0d handover records taken after the first reset, %0d of them compared",
                     taken_count - taken_at_first_reset, records_compared));
    end
    $display("reset run: %0d handover records compared in full", records_compared);
  endtask

  // REVISION across resets, after the registers case
  // a read raised in the reset is held there for longer than one handshake, so that an access
  // which the reset failed to hold off would be acknowledged inside it
  localparam realtime HELD_RESET_NS = 600.0;

  task automatic revision_read_in_reset(input int kind);
    realtime release_time;
    realtime deadline;
    bit acked_in_reset;
    string label;
    label = $sformatf("read of REVISION raised in the %s reset", reset_name(kind));
    port_acquire(1'b1);
    wait_until(clear_of_edges($realtime));
    assert_reset(kind);
    release_time = clear_of_edges($realtime + HELD_RESET_NS);
    @(negedge clk_hk);
    hk_we = 1'b0;
    hk_addr = ADDR_REVISION;
    hk_req = 1'b1;

    acked_in_reset = 1'b0;
    while ($realtime + 2.0 * HK_HALF_NS < release_time) begin
      @(negedge clk_hk);
      acked_in_reset |= hk_ack !== 1'b0;
    end
    wait_until(release_time);
    acked_in_reset |= hk_ack !== 1'b0;
    if (acked_in_reset) begin
      fail($sformatf("%s: hk_ack rose during the reset", label));
    end
    release_reset();

    deadline = $realtime + 2.0 * HK_HALF_NS * real'(HK_TIMEOUT_CYCLES);
    while (hk_ack !== 1'b1 && $realtime < deadline) begin
      @(negedge clk_hk);
    end
    if (hk_ack !== 1'b1) begin
      fail($sformatf("%s: the request still raised was not performed after the reset", label));
    end else if (hk_rdata !== REVISION_VALUE) begin
      fail($sformatf("%s: register 0x%04h reads 0x%08h after the reset, expected 0x%08h", label,
                     ADDR_REVISION, hk_rdata, REVISION_VALUE));
    end
    hk_req = 1'b0;
    while (hk_ack !== 1'b0 && $realtime < deadline) begin
      @(negedge clk_hk);
    end
    if (hk_ack !== 1'b0) begin
      fail($sformatf("%s: hk_ack stays high after hk_req fell", label));
    end
    port_release();
  endtask

  // the reset lasts a whole number of clk_hk cycles, so it ends in the clk_hk phase in which
  // it began
  task automatic revision_read_after_reset(input int kind, input bit release_high);
    realtime start;
    logic [31:0] value;
    bit acked;
    bit again;
    realtime ack_time;
    string level;
    string label;
    level = "low";
    if (release_high) begin
      level = "high";
    end
    label = $sformatf("first access after the %s reset, released with clk_hk %s", reset_name(kind), level);
    port_acquire(1'b1);
    if (release_high) begin
      @(posedge clk_hk);
    end else begin
      @(negedge clk_hk);
    end
    start = clear_of_edges($realtime + 5.0);
    wait_until(start);
    assert_reset(kind);
    wait_until(clear_of_edges(start + RESET_MIN_NS));
    release_reset();
    hk_transfer(1'b0, ADDR_REVISION, '0, 1'b0, value, acked, ack_time, again);
    port_release();
    if (!acked) begin
      fail($sformatf("%s: the read of REVISION is not acknowledged", label));
    end else if (value !== REVISION_VALUE) begin
      fail($sformatf("%s: register 0x%04h reads 0x%08h, expected 0x%08h", label, ADDR_REVISION, value,
                     REVISION_VALUE));
    end
  endtask

  // the hk reset comes first, while MARGIN and RIVAL_METRIC still differ from their defaults
  task automatic revision_resets();
    int kinds [3];
    logic [31:0] margin;
    logic [31:0] rival;
    string label;
    kinds = '{RESET_HK, RESET_CORE, RESET_BOTH};
    reg_read(ADDR_MARGIN, margin);
    reg_read(ADDR_RIVAL_METRIC, rival);
    foreach (kinds[index]) begin
      revision_read_in_reset(kinds[index]);
      revision_read_after_reset(kinds[index], 1'b1);
      revision_read_after_reset(kinds[index], 1'b0);

      label = $sformatf("after the %s resets", reset_name(kinds[index]));
      if (kinds[index] == RESET_HK) begin
        reg_expect(ADDR_MARGIN, margin, '1, label);
        reg_expect(ADDR_RIVAL_METRIC, rival, '1, label);
      end else begin
        reg_expect(ADDR_MARGIN, MARGIN_RESET, '1, label);
        reg_expect(ADDR_RIVAL_METRIC, 32'h0, '1, label);
      end
      reg_expect(ADDR_REVISION, REVISION_VALUE, '1, label);
    end
    $display("registers run: REVISION read in and after %0d resets", 3 * $size(kinds));
  endtask

  // watchdog and main sequence
  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    void'($value$plusargs("reset_step_ns=%f", reset_step_ns));
    ready_random = $test$plusargs("ready=random");
    measure = $test$plusargs("measure");
    overflow = $test$plusargs("overflow");
    void'($urandom(seed));
    if (test_name == "reset") begin
      hk_offset_ns = 1.0 + real'($urandom % 38000) / 1000.0;
    end

    $assertoff;
    run_clocks();
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: %.0f us passed", watchdog_us));
        finish_bench();
      end
      poll_batches();
      traffic();
    join_none

    if (test_name == "") begin
      fail("no +test=NAME given");
    end else if (test_name == "reset") begin
      run_resets();
    end else begin
      run_case(test_name);
      if (test_name == "registers") begin
        revision_resets();
      end
    end
    finish_bench();
  end

endmodule
