`timescale 1ns / 1ps

module tb_scan_shift;

  localparam int CHAINS = 16;
  localparam int TAIL = 64;
  localparam realtime SCAN_HALF_NS = 20.0;

  logic clk_core = 1'b0;
  logic clk_hk = 1'b0;
  logic scan_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic hk_rst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic ts_div2_phase;
  logic ho_valid;
  logic [31:0] ho_phase;
  logic [31:0] ho_freq;
  logic [15:0] ho_sig_rate;
  logic [15:0] ho_bkg_rate;
  logic [7:0] ho_index;
  logic ho_div4_phase;
  logic hk_ack;
  logic [31:0] hk_rdata;

  // shift mode
  // scan_en and test_mode are high from the start and both resets stay released, so every
  // register keeps its unknown start state until the chains shift known bits through it
  mulloway_acq u_dut (
    .ts_valid      (1'b0),
    .ts_data       (32'd0),
    .ts_div2_phase (ts_div2_phase),
    .ho_valid      (ho_valid),
    .ho_phase      (ho_phase),
    .ho_freq       (ho_freq),
    .ho_sig_rate   (ho_sig_rate),
    .ho_bkg_rate   (ho_bkg_rate),
    .ho_index      (ho_index),
    .ho_ready      (1'b0),
    .ho_div4_phase (ho_div4_phase),
    .hk_req        (1'b0),
    .hk_we         (1'b0),
    .hk_addr       (16'd0),
    .hk_wdata      (32'd0),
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

  int length [CHAINS];
  int longest;
  int shifts;

  // pattern bits by chain and shift
  bit pattern [CHAINS][];

  // first shift after which each scan_out is known, and bits found wrong
  int arrival [CHAINS];
  int mismatches [CHAINS];

  initial begin
    int seed;
    int errors;

    // chain lengths from the stitching record
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no length given for chain %0d", chain);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    // every chain fills with the pattern once and then unloads all of it
    shifts = 2 * longest + TAIL;

    // one xorshift sequence a chain, so no two chains carry the same bits
    if (!$value$plusargs("pattern_seed=%d", seed)) begin
      seed = 1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h9E37_79B9 * (seed + chain + 1);
      pattern[chain] = new[shifts];
      for (int shift = 0; shift < shifts; shift++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][shift] = state[31];
      end
      arrival[chain] = -1;
      mismatches[chain] = 0;
    end

    // shift
    // scan_in changes while scan_clk is low, scan_out is read just before the next rising
    // edge, and after k rising edges a chain of n registers shows the bit fed before edge
    // k - n + 1
    #(SCAN_HALF_NS);
    for (int shift = 0; shift <= shifts; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift < shifts) begin
          scan_in[chain] = pattern[chain][shift];
        end
        if ((arrival[chain] < 0) && !$isunknown(scan_out[chain])) begin
          arrival[chain] = shift;
        end
        if (shift >= length[chain]) begin
          if (scan_out[chain] !== pattern[chain][shift - length[chain]]) begin
            mismatches[chain]++;
          end
        end
      end
      #(SCAN_HALF_NS);
      if (shift < shifts) begin
        scan_clk = 1'b1;
        #(SCAN_HALF_NS);
        scan_clk = 1'b0;
      end
    end

    // results
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d: length %0d, first known bit after %0d shifts, %0d of %0d bits wrong",
               chain, length[chain], arrival[chain], mismatches[chain],
               shifts - length[chain] + 1);
      if (arrival[chain] != length[chain]) begin
        $error("chain %0d: the pattern arrives after %0d shifts, not %0d", chain, arrival[chain],
               length[chain]);
        errors++;
      end else if (mismatches[chain] != 0) begin
        $error("chain %0d: %0d bits of the pattern arrive wrong", chain, mismatches[chain]);
        errors++;
      end
    end
    $display("%0d chains, %0d shifts, %0d chains failed", CHAINS, shifts, errors);
    $finish;
  end

endmodule
