`timescale 1ns / 1ps

module tb_reset_states;

  localparam realtime CORE_HALF_NS = 3.846;
  localparam realtime HK_HALF_NS = 20.0;
  localparam realtime RESET_MIN_NS = 160.0;
  localparam realtime SAMPLE_NS = 0.5;
  localparam int REPORT_LIMIT = 20;
  localparam int HK_TIMEOUT_CYCLES = 400;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_EVENTS = 16'h0004;
  localparam logic [31:0] ID_VALUE = 32'h4D41_4351;

  localparam int ORDER_TOGETHER = 0;
  localparam int ORDER_CORE_FIRST = 1;
  localparam int ORDER_HK_FIRST = 2;
  localparam int ORDER_CORE_ALONE = 3;
  localparam int ORDER_HK_ALONE = 4;

  // ports
  // every input is known from the start, every register of the design is not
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
  logic ho_ready = 1'b1;
  logic ho_div4_phase;

  logic hk_req = 1'b0;
  logic hk_we = 1'b0;
  logic [15:0] hk_addr = '0;
  logic [31:0] hk_wdata = '0;
  logic hk_ack;
  logic [31:0] hk_rdata;

  mulloway_acq u_dut (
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

  // clocks
  // clk_hk starts a quarter period late, so its edges never meet those of clk_core
  always #(CORE_HALF_NS) clk_core = !clk_core;

  initial begin
    #(HK_HALF_NS / 2);
    forever #(HK_HALF_NS) clk_hk = !clk_hk;
  end

  // outputs by reset
  // core_rst_n must make the clk_core side known and hk_rst_n the register port's front end
  logic [104:0] core_outputs;
  logic [32:0] hk_outputs;

  assign core_outputs = {ts_div2_phase, ho_div4_phase, ho_valid, ho_phase, ho_freq,
                         ho_sig_rate, ho_bkg_rate, ho_index};
  assign hk_outputs = {hk_ack, hk_rdata};

  // unknown output monitor
  // from a nanosecond after a reset falls, its side's outputs are sampled every half
  // nanosecond until the end of the run, through later resets and traffic
  bit core_armed = 1'b0;
  bit hk_armed = 1'b0;
  int core_samples = 0;
  int hk_samples = 0;
  int unknown_count = 0;

  always @(negedge core_rst_n) begin
    core_armed <= #1 1'b1;
  end

  always @(negedge hk_rst_n) begin
    hk_armed <= #1 1'b1;
  end

  always #(SAMPLE_NS) begin
    if (core_armed) begin
      core_samples++;
      if ($isunknown(core_outputs)) begin
        unknown_count++;
      end
      if ($isunknown(core_outputs) && (unknown_count <= REPORT_LIMIT)) begin
        $error("%0.1f ns: unknown clk_core side output: ts_div2_phase %b ho_div4_phase %b ho_valid %b ho_phase %h ho_freq %h ho_sig_rate %h ho_bkg_rate %h ho_index %h",
               $realtime, ts_div2_phase, ho_div4_phase, ho_valid, ho_phase, ho_freq,
               ho_sig_rate, ho_bkg_rate, ho_index);
      end
    end
    if (hk_armed) begin
      hk_samples++;
      if ($isunknown(hk_outputs)) begin
        unknown_count++;
      end
      if ($isunknown(hk_outputs) && (unknown_count <= REPORT_LIMIT)) begin
        $error("%0.1f ns: unknown register port output: hk_ack %b hk_rdata %h",
               $realtime, hk_ack, hk_rdata);
      end
    end
  end

  // register port, four-phase
  // the controller changes its outputs on falling clk_hk edges
  task automatic hk_access(input logic write, input logic [15:0] address,
                           input logic [31:0] write_data, output logic [31:0] read_data);
    int cycles;
    @(negedge clk_hk);
    hk_we = write;
    hk_addr = address;
    hk_wdata = write_data;
    hk_req = 1'b1;
    cycles = 0;
    while (hk_ack !== 1'b1) begin
      @(negedge clk_hk);
      cycles++;
      if (cycles > HK_TIMEOUT_CYCLES) begin
        $fatal(1, "%0.1f ns: no hk_ack for address %h", $realtime, address);
      end
    end
    read_data = hk_rdata;
    hk_req = 1'b0;
    cycles = 0;
    while (hk_ack !== 1'b0) begin
      @(negedge clk_hk);
      cycles++;
      if (cycles > HK_TIMEOUT_CYCLES) begin
        $fatal(1, "%0.1f ns: hk_ack stays high for address %h", $realtime, address);
      end
    end
  endtask

  task automatic check_id();
    logic [31:0] value;
    hk_access(1'b0, ADDR_ID, '0, value);
    if (value !== ID_VALUE) begin
      $error("%0.1f ns: ID reads %h", $realtime, value);
    end
  endtask

  // timestamps
  // one event a clk_div2 cycle, set up in the clk_core cycle that ends at its edge
  task automatic send_events(input int count);
    for (int index = 0; index < count; index++) begin
      do begin
        @(negedge clk_core);
      end while (ts_div2_phase !== 1'b1);
      ts_valid = 1'b1;
      ts_data = ts_data + 32'd997;
    end
    do begin
      @(negedge clk_core);
    end while (ts_div2_phase !== 1'b1);
    ts_valid = 1'b0;
  endtask

  // power-up from an unknown state
  // both resets together, staggered so that both act before either is released, or one alone
  task automatic power_up(input int order);
    realtime stagger;
    stagger = RESET_MIN_NS / 2;
    case (order)
      ORDER_TOGETHER: begin
        core_rst_n = 1'b0;
        hk_rst_n = 1'b0;
        #(RESET_MIN_NS);
        core_rst_n = 1'b1;
        hk_rst_n = 1'b1;
      end
      ORDER_CORE_FIRST: begin
        core_rst_n = 1'b0;
        #(stagger);
        hk_rst_n = 1'b0;
        #(RESET_MIN_NS - stagger);
        core_rst_n = 1'b1;
        #(stagger);
        hk_rst_n = 1'b1;
      end
      ORDER_HK_FIRST: begin
        hk_rst_n = 1'b0;
        #(stagger);
        core_rst_n = 1'b0;
        #(RESET_MIN_NS - stagger);
        hk_rst_n = 1'b1;
        #(stagger);
        core_rst_n = 1'b1;
      end
      ORDER_CORE_ALONE: begin
        core_rst_n = 1'b0;
        #(RESET_MIN_NS);
        core_rst_n = 1'b1;
      end
      ORDER_HK_ALONE: begin
        hk_rst_n = 1'b0;
        #(RESET_MIN_NS);
        hk_rst_n = 1'b1;
      end
      default: begin
        $fatal(1, "no reset order %0d", order);
      end
    endcase
  endtask

  // one reset alone in mid-traffic
  // the reset falls while events arrive and a read of STATUS waits for its acknowledge
  task automatic reset_in_traffic(input bit core_side, input realtime delay_ns);
    logic [31:0] value;
    fork
      send_events(24);
      hk_access(1'b0, ADDR_STATUS, '0, value);
      begin
        #(delay_ns);
        if (core_side) begin
          core_rst_n = 1'b0;
        end else begin
          hk_rst_n = 1'b0;
        end
        #(RESET_MIN_NS);
        core_rst_n = 1'b1;
        hk_rst_n = 1'b1;
      end
    join
  endtask

  initial begin
    int order;
    logic [31:0] value;

    if (!$value$plusargs("order=%d", order)) begin
      order = ORDER_TOGETHER;
    end
    $display("reset order %0d from an unknown state", order);

    // clocks run on the unknown state first
    // outputs that are already known here would mean that the run did not start unknown
    #100;
    if (!$isunknown(core_outputs) || !$isunknown(hk_outputs)) begin
      $error("outputs are known before any reset, so the start state was not unknown");
    end
    power_up(order);
    repeat (8) @(posedge clk_hk);

    // the register port acknowledges nothing while the core side has never been reset,
    // so a run of hk_rst_n alone only watches the port's outputs
    if (order == ORDER_HK_ALONE) begin
      repeat (40) @(posedge clk_hk);
      if (hk_samples == 0) begin
        $error("the register port outputs were never sampled");
      end
      $display("samples of the register port outputs: %0d", hk_samples);
      $display("unknown samples: %0d", unknown_count);
      $finish;
    end
    check_id();

    // acquisition running
    hk_access(1'b1, ADDR_CTRL, 32'd1, value);
    send_events(16);
    hk_access(1'b0, ADDR_EVENTS, '0, value);
    if (value !== 32'd16) begin
      $error("%0.1f ns: EVENTS reads %h after 16 events", $realtime, value);
    end

    reset_in_traffic(1'b1, 120.0);
    check_id();
    reset_in_traffic(1'b0, 200.0);
    check_id();
    hk_access(1'b0, ADDR_CTRL, '0, value);
    if (value !== 32'd0) begin
      $error("%0.1f ns: CTRL reads %h after a core reset", $realtime, value);
    end

    repeat (8) @(posedge clk_hk);
    if ((core_samples == 0) || (hk_samples == 0)) begin
      $error("outputs were never sampled");
    end
    $display("samples of the clk_core side outputs: %0d, of the register port outputs: %0d",
             core_samples, hk_samples);
    $display("unknown samples: %0d", unknown_count);
    $finish;
  end

endmodule
