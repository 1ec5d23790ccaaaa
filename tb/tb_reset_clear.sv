`timescale 1ns / 1ps

// Both resets in mid-acquisition with every clock stopped low. The specification's resets
// assert asynchronously, so each lane's update pipeline must hold its reset values before any
// clock edge comes; the bench reads those registers in all eight lanes before the resets fall
// (each lane must hold some state then) and after. The clocks then run in reset, both resets
// are released, and a small batch must give the same port results as one after the first reset.
// Run with +test_mode=off, or +test_mode=on for test_mode raised around the stopped reset.

module tb_reset_clear;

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
  localparam logic [15:0] ADDR_TIMEOUT = 16'h0016;
  localparam logic [15:0] ADDR_SCORE = 16'h0100;

  localparam logic [31:0] ID_VALUE = 32'h4D41_4351;
  localparam logic [31:0] REVISION_VALUE = 32'h0000_0001;

  // writable registers from KP_SHIFT up, at their reset values
  localparam int WRITABLE_COUNT = 12;
  localparam logic [31:0] WRITABLE_RESET [WRITABLE_COUNT] = '{
    32'd2, 32'd20, 32'h0000_0800, 32'd5, 32'h0041_8937, 32'h0000_1000,
    32'h0000_1000, 32'd16, 32'd2, 32'h0100_0000, 32'h0000_3000, 32'd4
  };

  localparam int HYPOTHESES = 256;
  localparam int TIMEOUT_CYCLES = 20;
  localparam int BATCH_EVENTS = 8;
  localparam realtime STOP_NS = 20.0;
  localparam int LANES = 8;
  localparam realtime RESET_NS = 250.0;
  localparam realtime HK_HALF_NS = 20.0;
  localparam int HK_TIMEOUT_CYCLES = 400;
  localparam realtime BATCH_WAIT_NS = 60000.0;
  localparam int REPORT_LIMIT = 20;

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

  // the port checks are off from the clock stop until both resets are low again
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
  // test_mode: off, or on (raised with the clocks stopped before the resets fall, and lowered
  // with the clocks stopped before they run again)
  string test_mode_use = "off";
  int seed = 1;
  real period_ns = 7.692;
  real hk_offset_ns = 3.217;
  real watchdog_us = 2000.0;

  int errors = 0;
  bit finished = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("[%0t] ERROR: %s", $realtime, message);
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
  // a stopped clock finishes its high phase and stays low
  bit core_running = 1'b1;
  bit hk_running = 1'b1;

  initial begin
    forever begin
      #(period_ns / 2.0);
      if (core_running || clk_core) begin
        clk_core = ~clk_core;
      end
    end
  end

  initial begin
    void'($value$plusargs("hk_offset_ns=%f", hk_offset_ns));
    #(hk_offset_ns);
    forever begin
      #(HK_HALF_NS);
      if (hk_running || clk_hk) begin
        clk_hk = ~clk_hk;
      end
    end
  end

  task automatic stop_clocks();
    core_running = 1'b0;
    hk_running = 1'b0;
    wait (clk_core === 1'b0 && clk_hk === 1'b0);
    #(2.0 * HK_HALF_NS);
  endtask

  task automatic start_clocks();
    core_running = 1'b1;
    hk_running = 1'b1;
  endtask

  realtime hk_posedge_time = 0.0;

  always @(posedge clk_hk) begin
    hk_posedge_time = $realtime;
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

  // one event in the clk_div2 cycle after the call; returns at the clk_core falling edge just
  // after the clk_div2 edge that registers it
  task automatic offer_event(input logic [31:0] timestamp);
    ts_data = timestamp;
    ts_valid = 1'b1;
    @(negedge clk_core);
    while (ts_div2_phase !== 1'b1) begin
      @(negedge clk_core);
    end
    @(negedge clk_core);
  endtask

  task automatic wait_div2(input int cycles);
    repeat (cycles) begin
      @(negedge clk_core);
      while (ts_div2_phase !== 1'b1) begin
        @(negedge clk_core);
      end
      @(negedge clk_core);
    end
  endtask

  task automatic end_events();
    ts_valid = 1'b0;
    ts_data = $urandom;
  endtask

  // register port
  task automatic reg_access(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    rdata = '0;
    @(negedge clk_hk);
    hk_we = write;
    hk_addr = address;
    hk_wdata = wdata;
    hk_req = 1'b1;
    waited = 0;
    while (hk_ack !== 1'b1) begin
      @(negedge clk_hk);
      waited++;
      if (waited > HK_TIMEOUT_CYCLES) begin
        fail($sformatf("no hk_ack for the access to 0x%04h", address));
        hk_req = 1'b0;
        return;
      end
    end
    rdata = hk_rdata;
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

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    reg_access(1'b1, address, value, ignored);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    reg_access(1'b0, address, '0, value);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string label);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register 0x%04h reads 0x%08h, expected 0x%08h", label, address, value, expected));
    end
  endtask

  task automatic expect_reset_values(input string label);
    reg_expect(ADDR_ID, ID_VALUE, label);
    reg_expect(ADDR_CTRL, 32'h0, label);
    reg_expect(ADDR_STATUS, 32'h0, label);
    reg_expect(ADDR_BATCHES, 32'h0, label);
    reg_expect(ADDR_EVENTS, 32'h0, label);
    reg_expect(ADDR_DROPS, 32'h0, label);
    reg_expect(ADDR_BEST, 32'h0, label);
    reg_expect(ADDR_BEST_METRIC, 32'h0, label);
    reg_expect(ADDR_RIVAL_METRIC, 32'h0, label);
    reg_expect(ADDR_REVISION, REVISION_VALUE, label);
    for (int index = 0; index < WRITABLE_COUNT; index++) begin
      reg_expect(16'h0010 + 16'(index), WRITABLE_RESET[index], label);
    end
    if (ho_valid !== 1'b0) begin
      fail($sformatf("%s: ho_valid is not low", label));
    end
  endtask

  task automatic wait_batches(input int count, input string label);
    logic [31:0] value;
    realtime deadline;
    deadline = $realtime + BATCH_WAIT_NS;
    forever begin
      reg_read(ADDR_BATCHES, value);
      if (value == 32'(count)) begin
        return;
      end
      if (value > 32'(count) || $realtime > deadline) begin
        fail($sformatf("%s: BATCHES reads %0d, waiting for %0d", label, value, count));
        return;
      end
    end
  endtask

  // both resets with the clocks running, the clk_hk side released first
  task automatic both_resets();
    wait_until(clear_of_edges($realtime + 1.0));
    core_rst_n = 1'b0;
    hk_rst_n = 1'b0;
    #1.0;
    armed = 1'b1;
    wait_until(clear_of_edges($realtime + RESET_NS));
    hk_rst_n = 1'b1;
    #(2.1);
    core_rst_n = 1'b1;
    repeat (32) @(negedge clk_core);
  endtask

  // a small batch after a start and what the port shows of it
  typedef struct {
    logic [31:0] events;
    logic [31:0] drops;
    logic [31:0] batches;
    logic [31:0] status;
    logic [31:0] best;
    logic [31:0] best_metric;
    logic [31:0] rival_metric;
    logic [31:0] metric [HYPOTHESES];
    logic [31:0] counts [HYPOTHESES];
  } results_t;

  logic [31:0] batch_stamps [BATCH_EVENTS];

  task automatic small_batch(input string label, output results_t results);
    int lowest;
    int wrong_counts;
    reg_write(ADDR_TIMEOUT, 32'(TIMEOUT_CYCLES));
    reg_write(ADDR_CTRL, 32'h1);
    wait_div2(2);
    foreach (batch_stamps[index]) begin
      offer_event(batch_stamps[index]);
    end
    end_events();
    wait_batches(1, label);
    reg_read(ADDR_EVENTS, results.events);
    reg_read(ADDR_DROPS, results.drops);
    reg_read(ADDR_BATCHES, results.batches);
    reg_read(ADDR_STATUS, results.status);
    reg_read(ADDR_BEST, results.best);
    reg_read(ADDR_BEST_METRIC, results.best_metric);
    reg_read(ADDR_RIVAL_METRIC, results.rival_metric);
    for (int h = 0; h < HYPOTHESES; h++) begin
      reg_read(ADDR_SCORE + 16'(2 * h), results.metric[h]);
      reg_read(ADDR_SCORE + 16'(2 * h + 1), results.counts[h]);
    end

    // what the specification gives for the first batch after a start
    if (results.events != BATCH_EVENTS || results.drops != 0 || results.batches != 1) begin
      fail($sformatf("%s: EVENTS %0d, DROPS %0d, BATCHES %0d after one batch of %0d events", label, results.events,
                     results.drops, results.batches, BATCH_EVENTS));
    end
    if (results.status !== 32'h4) begin
      fail($sformatf("%s: STATUS 0x%08h after the first batch, expected RUN alone", label, results.status));
    end
    lowest = 0;
    wrong_counts = 0;
    for (int h = 0; h < HYPOTHESES; h++) begin
      if (results.metric[h] < results.metric[lowest]) begin
        lowest = h;
      end
      if (int'(results.counts[h][31:16]) + int'(results.counts[h][15:0]) != BATCH_EVENTS) begin
        wrong_counts++;
      end
    end
    if (wrong_counts != 0) begin
      fail($sformatf("%s: %0d hypotheses count s + b other than %0d", label, wrong_counts, BATCH_EVENTS));
    end
    if (results.best[7:0] != 8'(lowest) || results.best_metric !== results.metric[lowest]) begin
      fail($sformatf("%s: BEST 0x%08h, BEST_METRIC 0x%08h, but the table's lowest metric is 0x%08h at %0d",
                     label, results.best, results.best_metric, results.metric[lowest], lowest));
    end
    if (results.best[16] !== 1'b0 || results.rival_metric !== 32'hFFFF_FFFF) begin
      fail($sformatf("%s: BEST 0x%08h, RIVAL_METRIC 0x%08h, but a first batch has no rival", label, results.best,
                     results.rival_metric));
    end
  endtask

  task automatic compare_results(input results_t after_reset, input results_t reference);
    int differences;
    differences = 0;
    if ({after_reset.events, after_reset.drops, after_reset.batches, after_reset.status, after_reset.best,
         after_reset.best_metric, after_reset.rival_metric} !==
        {reference.events, reference.drops, reference.batches, reference.status, reference.best,
         reference.best_metric, reference.rival_metric}) begin
      differences++;
      fail($sformatf("after the stopped reset EVENTS %0d DROPS %0d BATCHES %0d STATUS 0x%08h BEST 0x%08h BEST_METRIC 0x%08h RIVAL_METRIC 0x%08h, reference %0d %0d %0d 0x%08h 0x%08h 0x%08h 0x%08h",
                     after_reset.events, after_reset.drops, after_reset.batches, after_reset.status, after_reset.best,
                     after_reset.best_metric, after_reset.rival_metric, reference.events, reference.drops,
                     reference.batches, reference.status, reference.best, reference.best_metric,
                     reference.rival_metric));
    end
    for (int h = 0; h < HYPOTHESES; h++) begin
      if (after_reset.metric[h] !== reference.metric[h] || after_reset.counts[h] !== reference.counts[h]) begin
        differences++;
        if (differences <= 8) begin
          fail($sformatf("score entry %0d: m 0x%08h sb 0x%08h after the stopped reset, m 0x%08h sb 0x%08h in the reference",
                         h, after_reset.metric[h], after_reset.counts[h], reference.metric[h], reference.counts[h]));
        end
      end
    end
    $display("small batch: %0d of %0d compared groups differ from the reference", differences, 1 + HYPOTHESES);
  endtask

  // the update pipeline's registers in each lane
  // every one of them has an asynchronous reset to 0 but square_zero, whose reset value is 1;
  // on a check request each lane counts the registers that are not at their reset value and
  // names the first of them
  event check_request;
  int lane_differing [LANES];
  string lane_names [LANES];

`define TB_RESET_CLEAR_REG(name, value) \
    if (dut.g_lane[lane].u_lane.u_update.name !== (value)) begin \
      count++; \
      if (count <= 6) begin \
        names = {names, " ", `"name`"}; \
      end \
    end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_clear
    always @(check_request) begin
      int count;
      string names;
      count = 0;
      names = "";
      `TB_RESET_CLEAR_REG(partial_sum_u2, 32'd0)
      `TB_RESET_CLEAR_REG(partial_carry_u2, 32'd0)
      `TB_RESET_CLEAR_REG(frequency_u2, 32'd0)
      `TB_RESET_CLEAR_REG(decayed_u2, 32'd0)
      `TB_RESET_CLEAR_REG(signal_u2, 16'd0)
      `TB_RESET_CLEAR_REG(background_u2, 16'd0)
      `TB_RESET_CLEAR_REG(class_u2, 5'd0)
      `TB_RESET_CLEAR_REG(event_u2, 1'b0)
      `TB_RESET_CLEAR_REG(slot_u2, 2'd0)
      `TB_RESET_CLEAR_REG(pass_end_u2, 1'b0)
      `TB_RESET_CLEAR_REG(group_u2, 3'd0)
      `TB_RESET_CLEAR_REG(predicted_u3, 32'd0)
      `TB_RESET_CLEAR_REG(frequency_u3, 32'd0)
      `TB_RESET_CLEAR_REG(decayed_u3, 32'd0)
      `TB_RESET_CLEAR_REG(signal_u3, 16'd0)
      `TB_RESET_CLEAR_REG(background_u3, 16'd0)
      `TB_RESET_CLEAR_REG(magnitude_u3, 15'd0)
      `TB_RESET_CLEAR_REG(increment_u3, 1'b0)
      `TB_RESET_CLEAR_REG(signal_hit_u3, 1'b0)
      `TB_RESET_CLEAR_REG(background_hit_u3, 1'b0)
      `TB_RESET_CLEAR_REG(scale_u3, 9'd0)
      `TB_RESET_CLEAR_REG(slot_u3, 2'd0)
      `TB_RESET_CLEAR_REG(pass_end_u3, 1'b0)
      `TB_RESET_CLEAR_REG(group_u3, 3'd0)
      `TB_RESET_CLEAR_REG(square_zero, 1'b1)
      `TB_RESET_CLEAR_REG(square_background, 1'b0)
      `TB_RESET_CLEAR_REG(square_u4, 31'd0)
      `TB_RESET_CLEAR_REG(phase_u4, 32'd0)
      `TB_RESET_CLEAR_REG(frequency_u4, 32'd0)
      `TB_RESET_CLEAR_REG(decayed_u4, 32'd0)
      `TB_RESET_CLEAR_REG(scale_u4, 9'd0)
      `TB_RESET_CLEAR_REG(signal_u4, 16'd0)
      `TB_RESET_CLEAR_REG(background_u4, 16'd0)
      `TB_RESET_CLEAR_REG(slot_u4, 2'd0)
      `TB_RESET_CLEAR_REG(pass_end_u4, 1'b0)
      `TB_RESET_CLEAR_REG(group_u4, 3'd0)
      `TB_RESET_CLEAR_REG(state_phase, 32'd0)
      `TB_RESET_CLEAR_REG(state_frequency, 32'd0)
      `TB_RESET_CLEAR_REG(state_variance, 32'd0)
      `TB_RESET_CLEAR_REG(state_signal, 16'd0)
      `TB_RESET_CLEAR_REG(state_background, 16'd0)
      lane_differing[lane] = count;
      lane_names[lane] = names;
    end
  end

`undef TB_RESET_CLEAR_REG

  localparam int PIPELINE_REGISTERS = 41;

  // counts each lane's registers away from their reset values, after every lane has answered
  task automatic count_differing();
    foreach (lane_differing[lane]) begin
      lane_differing[lane] = -1;
    end
    -> check_request;
    #0.1;
    foreach (lane_differing[lane]) begin
      if (lane_differing[lane] < 0) begin
        fail($sformatf("lane %0d did not answer the register check", lane));
      end
    end
  endtask

  // traffic of the acquisition that the reset interrupts, faster than the lanes take it
  bit traffic_on = 1'b0;
  bit traffic_idle = 1'b1;
  int traffic_sent = 0;

  task automatic traffic();
    logic [31:0] timestamp;
    timestamp = 32'h2000_0000;
    forever begin
      if (!traffic_on) begin
        traffic_idle = 1'b1;
        end_events();
        wait (traffic_on);
      end
      traffic_idle = 1'b0;
      ts_valid = 1'b0;
      wait_div2(int'($urandom % 4));
      timestamp += 32'd700 + 32'($urandom % 600);
      offer_event(timestamp);
      traffic_sent++;
    end
  endtask

  results_t reference;
  results_t after_reset;

  initial begin
    realtime running_ns;
    int before_total;
    int after_total;
    string before_line;

    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test_mode=%s", test_mode_use));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    void'($urandom(seed));
    if (test_mode_use != "off" && test_mode_use != "on") begin
      fail($sformatf("+test_mode=%s is neither off nor on", test_mode_use));
      finish_bench();
    end

    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: %.0f us passed", watchdog_us));
        finish_bench();
      end
      traffic();
    join_none

    begin
      logic [31:0] timestamp;
      timestamp = 32'h0100_0000;
      foreach (batch_stamps[index]) begin
        batch_stamps[index] = timestamp;
        timestamp += 32'd700 + 32'($urandom % 600);
      end
    end

    // RTL assertions come on once the first reset has cleared the start state, and stay on
    $assertoff;
    #0.5;
    core_rst_n = 1'b0;
    hk_rst_n = 1'b0;
    @(posedge clk_core);
    @(negedge clk_core);
    $asserton;
    both_resets();

    // reference batch from reset
    expect_reset_values("after the first reset");
    small_batch("reference batch", reference);

    // a new acquisition with events, the clocks stopped low at a random point of its batches
    reg_write(ADDR_CTRL, 32'h0);
    reg_write(ADDR_CTRL, 32'h1);
    traffic_on = 1'b1;
    running_ns = 8000.0 + real'($urandom % 16000);
    #(running_ns);
    traffic_on = 1'b0;
    wait (traffic_idle);
    armed = 1'b0;
    stop_clocks();

    // the state that the reset must clear: every lane must hold some of it, or the run shows
    // nothing of that lane
    count_differing();
    before_total = 0;
    before_line = "";
    foreach (lane_differing[lane]) begin
      before_total += lane_differing[lane];
      before_line = {before_line, $sformatf(" %0d", lane_differing[lane])};
      if (lane_differing[lane] == 0) begin
        fail($sformatf("lane %0d holds its reset state already before the reset, so the run does not test it", lane));
      end
    end
    $display("reset after %.3f us of traffic, %0d events offered, test_mode %s", running_ns / 1000.0, traffic_sent,
             test_mode_use);
    $display("before the reset, registers away from their reset values, lanes 0 to %0d:%s (of %0d each)", LANES - 1,
             before_line, PIPELINE_REGISTERS);

    // both resets fall with every clock stopped low; no clock edge comes until the check
    if (test_mode_use == "on") begin
      test_mode = 1'b1;
      #(STOP_NS);
    end
    core_rst_n = 1'b0;
    hk_rst_n = 1'b0;
    #(STOP_NS);
    count_differing();
    after_total = 0;
    foreach (lane_differing[lane]) begin
      after_total += lane_differing[lane];
      if (lane_differing[lane] != 0) begin
        fail($sformatf("lane %0d: %0d update registers keep a value in reset with the clocks stopped:%s", lane,
                       lane_differing[lane], lane_names[lane]));
      end
    end
    $display("in reset with the clocks stopped: %0d of %0d registers away from their reset values",
             after_total, LANES * PIPELINE_REGISTERS);

    // the clocks run again in reset, with test_mode low, and both resets are released
    if (test_mode_use == "on") begin
      test_mode = 1'b0;
      #(STOP_NS);
    end
    start_clocks();
    #1.0;
    armed = 1'b1;
    wait_until(clear_of_edges($realtime + RESET_NS));
    hk_rst_n = 1'b1;
    #(2.1);
    core_rst_n = 1'b1;
    repeat (32) @(negedge clk_core);

    expect_reset_values("after the stopped reset");
    small_batch("batch after the stopped reset", after_reset);
    compare_results(after_reset, reference);

    finish_bench();
  end

endmodule
