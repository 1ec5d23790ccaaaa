`timescale 1ns / 1ps

module tb_start_events;

  localparam logic [15:0] ADDR_CTRL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_BATCHES = 16'h0003;
  localparam logic [15:0] ADDR_EVENTS = 16'h0004;
  localparam logic [15:0] ADDR_DROPS = 16'h0005;
  localparam logic [15:0] ADDR_BEST = 16'h0006;
  localparam logic [15:0] ADDR_BEST_METRIC = 16'h0007;
  localparam logic [15:0] ADDR_RIVAL_METRIC = 16'h0008;
  localparam logic [15:0] ADDR_TIMEOUT = 16'h0016;
  localparam logic [15:0] ADDR_SCORE = 16'h0100;

  localparam int HYPOTHESES = 256;
  localparam int TIMEOUT_CYCLES = 20;
  localparam realtime RESET_NS = 250.0;
  localparam realtime HK_HALF_NS = 20.0;
  localparam int HK_TIMEOUT_CYCLES = 400;
  localparam realtime BATCH_WAIT_NS = 60000.0;
  localparam int SHORT_BATCH_CYCLES = 1088;
  localparam int REPORT_LIMIT = 20;

  // clk_div2 cycles of the restart stream before the write of RUN
  localparam int LEAD_CYCLES = 6;
  localparam int STREAM_LIMIT = 200;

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
  int batches = 8;
  int tail_cycles = 4;
  int seed = 1;
  real period_ns = 7.692;
  real hk_offset_ns = 3.217;
  real watchdog_us = 3000.0;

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
  initial begin
    forever begin
      #(period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    void'($value$plusargs("hk_offset_ns=%f", hk_offset_ns));
    #(hk_offset_ns);
    forever begin
      #(HK_HALF_NS);
      clk_hk = ~clk_hk;
    end
  end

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
  // after the clk_div2 edge that registers it, with the time of that edge
  task automatic offer_event(input logic [31:0] timestamp, output realtime taken_at);
    ts_data = timestamp;
    ts_valid = 1'b1;
    @(negedge clk_core);
    while (ts_div2_phase !== 1'b1) begin
      @(negedge clk_core);
    end
    @(posedge clk_core);
    taken_at = $realtime;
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
  realtime request_time = 0.0;
  realtime ack_time = 0.0;

  task automatic reg_access(input logic write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;
    rdata = '0;
    @(negedge clk_hk);
    hk_we = write;
    hk_addr = address;
    hk_wdata = wdata;
    hk_req = 1'b1;
    request_time = $realtime;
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
    ack_time = hk_posedge_time;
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

  task automatic wait_batches(input int count, input string label);
    logic [31:0] value;
    realtime deadline;
    deadline = $realtime + BATCH_WAIT_NS;
    forever begin
      reg_read(ADDR_BATCHES, value);
      if (value == 32'(count)) begin
        return;
      end
      if (value > 32'(count)) begin
        fail($sformatf("%s: BATCHES reads %0d, expected %0d", label, value, count));
        return;
      end
      if ($realtime > deadline) begin
        fail($sformatf("%s: BATCHES stays at %0d, waiting for %0d", label, value, count));
        return;
      end
    end
  endtask

  // BATCHES once it has held still for longer than a short batch takes
  task automatic settled_batches(input string label, output int count);
    logic [31:0] value;
    logic [31:0] previous;
    realtime deadline;
    deadline = $realtime + BATCH_WAIT_NS;
    previous = '0;
    forever begin
      reg_read(ADDR_BATCHES, value);
      if (value != 0 && value == previous) begin
        count = int'(value);
        return;
      end
      if ($realtime > deadline) begin
        fail($sformatf("%s: BATCHES still moves or stays at 0 (reads %0d)", label, value));
        count = int'(value);
        return;
      end
      previous = value;
      #(1.5 * real'(SHORT_BATCH_CYCLES) * period_ns);
    end
  endtask

  task automatic bring_up();
    wait_until(clear_of_edges($realtime + 1.0));
    core_rst_n = 1'b0;
    hk_rst_n = 1'b0;
    wait_until(clear_of_edges($realtime + RESET_NS));
    hk_rst_n = 1'b1;
    #(2.1);
    core_rst_n = 1'b1;
    repeat (32) @(negedge clk_core);
  endtask

  // scores as the register map gives them
  typedef struct {
    logic [31:0] best;
    logic [31:0] best_metric;
    logic [31:0] rival_metric;
    logic [31:0] status;
    logic [31:0] metric [HYPOTHESES];
    logic [31:0] counts [HYPOTHESES];
  } scores_t;

  task automatic read_scores(output scores_t scores);
    reg_read(ADDR_BEST, scores.best);
    reg_read(ADDR_BEST_METRIC, scores.best_metric);
    reg_read(ADDR_RIVAL_METRIC, scores.rival_metric);
    reg_read(ADDR_STATUS, scores.status);
    for (int h = 0; h < HYPOTHESES; h++) begin
      reg_read(ADDR_SCORE + 16'(2 * h), scores.metric[h]);
      reg_read(ADDR_SCORE + 16'(2 * h + 1), scores.counts[h]);
    end
  endtask

  // what the specification gives after the first batches of a counting window: every
  // hypothesis counts each event once as signal or background, B is the lowest metric (ties to
  // the lower index), and the first batch has no rival, since there is no previous leader
  task automatic check_scores(input scores_t scores, input int events, input int batch_count, input string label);
    int lowest;
    int wrong_counts;
    lowest = 0;
    wrong_counts = 0;
    for (int h = 0; h < HYPOTHESES; h++) begin
      if (scores.metric[h] < scores.metric[lowest]) begin
        lowest = h;
      end
      if (int'(scores.counts[h][31:16]) + int'(scores.counts[h][15:0]) != events) begin
        wrong_counts++;
        if (wrong_counts <= 3) begin
          fail($sformatf("%s: hypothesis %0d counts s %0d + b %0d, expected %0d events in the window",
                         label, h, scores.counts[h][31:16], scores.counts[h][15:0], events));
        end
      end
    end
    if (wrong_counts > 3) begin
      fail($sformatf("%s: %0d hypotheses in all with s + b other than %0d", label, wrong_counts, events));
    end
    if (scores.best[7:0] != 8'(lowest) || scores.best_metric !== scores.metric[lowest]) begin
      fail($sformatf("%s: BEST 0x%08h, BEST_METRIC 0x%08h, but the table's lowest metric is 0x%08h at %0d",
                     label, scores.best, scores.best_metric, scores.metric[lowest], lowest));
    end
    if (batch_count == 1 && (scores.best[16] !== 1'b0 || scores.rival_metric !== 32'hFFFF_FFFF)) begin
      fail($sformatf("%s: BEST 0x%08h, RIVAL_METRIC 0x%08h, but a first batch has no rival",
                     label, scores.best, scores.rival_metric));
    end
  endtask

  task automatic compare_scores(input scores_t restarted, input scores_t reference);
    int differences;
    differences = 0;
    if (restarted.best !== reference.best) begin
      differences++;
      fail($sformatf("BEST 0x%08h after the restart, 0x%08h in the reference", restarted.best, reference.best));
    end
    if (restarted.best_metric !== reference.best_metric) begin
      differences++;
      fail($sformatf("BEST_METRIC 0x%08h after the restart, 0x%08h in the reference", restarted.best_metric,
                     reference.best_metric));
    end
    if (restarted.rival_metric !== reference.rival_metric) begin
      differences++;
      fail($sformatf("RIVAL_METRIC 0x%08h after the restart, 0x%08h in the reference", restarted.rival_metric,
                     reference.rival_metric));
    end
    if (restarted.status !== reference.status) begin
      differences++;
      fail($sformatf("STATUS 0x%08h after the restart, 0x%08h in the reference", restarted.status, reference.status));
    end
    for (int h = 0; h < HYPOTHESES; h++) begin
      if (restarted.metric[h] !== reference.metric[h] || restarted.counts[h] !== reference.counts[h]) begin
        differences++;
        if (differences <= 8) begin
          fail($sformatf("score entry %0d: m 0x%08h sb 0x%08h after the restart, m 0x%08h sb 0x%08h in the reference",
                         h, restarted.metric[h], restarted.counts[h], reference.metric[h], reference.counts[h]));
        end
      end
    end
    $display("scores: %0d of %0d values differ from the reference", differences, 4 + 2 * HYPOTHESES);
  endtask

  // the run
  logic [31:0] stream [STREAM_LIMIT];
  realtime taken [STREAM_LIMIT];
  int offered = 0;
  scores_t restarted;
  scores_t reference;

  initial begin
    logic [31:0] value;
    logic [31:0] events;
    logic [31:0] drops;
    logic [31:0] timestamp;
    realtime write_request;
    realtime write_ack;
    int before_request;
    int after_ack;
    int accepted;
    int first_accepted;
    int tail;
    int restarted_batches;
    int reference_batches;

    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("batches=%d", batches));
    void'($value$plusargs("tail_cycles=%d", tail_cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    void'($urandom(seed));

    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: %.0f us passed", watchdog_us));
        finish_bench();
      end
    join_none

    // RTL assertions come on once the first reset has cleared the start state
    $assertoff;
    #0.5;
    core_rst_n = 1'b0;
    hk_rst_n = 1'b0;
    @(posedge clk_core);
    @(negedge clk_core);
    $asserton;
    armed = 1'b1;
    bring_up();

    // freed batches of two events each, closed by the timeout
    reg_write(ADDR_TIMEOUT, 32'(TIMEOUT_CYCLES));
    reg_write(ADDR_CTRL, 32'h1);
    timestamp = 32'h0100_0000;
    for (int batch = 1; batch <= batches; batch++) begin
      realtime ignored;
      wait_div2(2);
      offer_event(timestamp, ignored);
      offer_event(timestamp + 32'd10, ignored);
      end_events();
      timestamp += 32'd100000;
      wait_batches(batch, $sformatf("batch %0d", batch));
    end
    reg_expect(ADDR_BATCHES, 32'(batches), "before the restart");
    reg_expect(ADDR_EVENTS, 32'(2 * batches), "before the restart");
    reg_expect(ADDR_DROPS, 32'h0, "before the restart");
    reg_write(ADDR_CTRL, 32'h0);

    // restart with an event in every clk_div2 cycle, from before the write of RUN until a few
    // cycles after its acknowledge. Steps of random length give each event a delta of its own.
    timestamp += 32'd100000;
    fork
      begin
        wait_div2(LEAD_CYCLES);
        reg_write(ADDR_CTRL, 32'h1);
      end
      begin
        tail = -1;
        while (tail != 0 && offered < STREAM_LIMIT) begin
          stream[offered] = timestamp;
          offer_event(timestamp, taken[offered]);
          offered++;
          timestamp += 32'd700 + 32'($urandom % 600);
          if (tail < 0 && hk_ack === 1'b1 && hk_req === 1'b1 && hk_we === 1'b1) begin
            tail = tail_cycles;
          end else if (tail > 0) begin
            tail--;
          end
        end
        end_events();
      end
    join
    write_request = request_time;
    write_ack = ack_time;
    if (offered >= STREAM_LIMIT) begin
      fail("the restart stream found no acknowledge of the write");
    end

    repeat (20) @(negedge clk_core);
    reg_read(ADDR_EVENTS, events);
    reg_read(ADDR_DROPS, drops);

    // the first accepted event lies after the request and no later than the first event
    // registered after the acknowledge
    before_request = 0;
    after_ack = 0;
    for (int index = 0; index < offered; index++) begin
      if (taken[index] <= write_request) begin
        before_request++;
      end
      if (taken[index] >= write_ack) begin
        after_ack++;
      end
    end
    accepted = int'(events) + int'(drops);
    first_accepted = offered - accepted;
    $display("restart after %0d batches: %0d events offered, %0d before the request of RUN, %0d after its acknowledge; EVENTS %0d, DROPS %0d",
             batches, offered, before_request, after_ack, events, drops);
    if (drops != 0) begin
      fail($sformatf("DROPS reads %0d after the restart, expected 0", drops));
    end
    if (accepted > offered - before_request || accepted < after_ack) begin
      fail($sformatf("EVENTS %0d + DROPS %0d, but %0d events were offered after the request and %0d after the acknowledge",
                     events, drops, offered - before_request, after_ack));
      first_accepted = (first_accepted < 0) ? 0 : first_accepted;
      accepted = offered - first_accepted;
    end else begin
      $display("the first event buffered is number %0d of the stream, registered at %.3f ns, and %0d are from there on",
               first_accepted, taken[first_accepted], accepted);
    end

    // the events from that edge on fit the first batch unless ingest saw RUN more than
    // TIMEOUT cycles before the stream ended, and the reference then makes the same batches
    settled_batches("restart", restarted_batches);
    if (restarted_batches != 1) begin
      $display("the events after the restart took %0d batches, so the scores compared are those of the last", restarted_batches);
    end
    read_scores(restarted);
    reg_expect(ADDR_BATCHES, 32'(restarted_batches), "after the scores of the restart were read");
    reg_expect(ADDR_EVENTS, events, "after the scores of the restart were read");
    check_scores(restarted, accepted, restarted_batches, "restart");

    // reference: from reset, the events from that edge on with the same timestamps and spacing,
    // offered only after the acknowledge of RUN
    bring_up();
    reg_write(ADDR_TIMEOUT, 32'(TIMEOUT_CYCLES));
    reg_write(ADDR_CTRL, 32'h1);
    wait_div2(2);
    for (int index = first_accepted; index < offered; index++) begin
      realtime ignored;
      offer_event(stream[index], ignored);
    end
    end_events();
    repeat (20) @(negedge clk_core);
    reg_expect(ADDR_EVENTS, 32'(accepted), "reference");
    reg_expect(ADDR_DROPS, 32'h0, "reference");
    settled_batches("reference", reference_batches);
    if (reference_batches != restarted_batches) begin
      fail($sformatf("the reference events took %0d batches, those after the restart %0d", reference_batches,
                     restarted_batches));
    end
    read_scores(reference);
    reg_expect(ADDR_BATCHES, 32'(reference_batches), "after the scores of the reference were read");
    check_scores(reference, accepted, reference_batches, "reference");
    compare_scores(restarted, reference);

    finish_bench();
  end

endmodule
