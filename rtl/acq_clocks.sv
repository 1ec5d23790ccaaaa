module acq_clocks (
  input  logic clk_core,
  input  logic clk_hk,
  input  logic scan_clk,
  input  logic core_rst_n,
  input  logic hk_rst_n,
  input  logic test_mode,
  input  logic scan_en,
  output logic core_clk,
  output logic div2_clk,
  output logic div4_clk,
  output logic hk_clk,
  output logic rst_n,
  output logic hk_side_rst_n,
  output logic div2_last,
  output logic div4_last,
  output logic ts_div2_phase,
  output logic ho_div4_phase,
  output logic core_down_hk,
  output logic hk_down_div4
);

  logic phase_rst_n;
  logic [1:0] phase;
  logic release_q;
  logic div2_enable;
  logic div4_enable;
  logic core_up_hk;
  logic hk_up_div4;

  // root selection
  acq_clock_mux u_core_mux (
    .functional_clk (clk_core),
    .test_clk       (scan_clk),
    .select_test    (scan_en),
    .clk_out        (core_clk)
  );

  acq_clock_mux u_hk_mux (
    .functional_clk (clk_hk),
    .test_clk       (scan_clk),
    .select_test    (scan_en),
    .clk_out        (hk_clk)
  );

  // phase counter
  acq_reset_sync u_phase_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_n       (phase_rst_n)
  );

  always_ff @(posedge core_clk or negedge phase_rst_n) begin
    if (!phase_rst_n) begin
      phase <= 2'd0;
      div2_last <= 1'b0;
      div4_last <= 1'b0;
      ts_div2_phase <= 1'b0;
      ho_div4_phase <= 1'b0;
    end else begin
      phase <= phase + 2'd1;
      div2_last <= !phase[0];
      div4_last <= (phase == 2'd2);
      ts_div2_phase <= !phase[0];
      ho_div4_phase <= (phase == 2'd2);
    end
  end

  // dividers
  // the gates stay open while the phase counter is in reset, so every divided-clock
  // register sees clock edges during reset and not only the reset's falling edge
  assign div2_enable = div2_last | !phase_rst_n;
  assign div4_enable = div4_last | !phase_rst_n;

  acq_clock_gate u_div2_gate (
    .clk         (core_clk),
    .enable      (div2_enable),
    .test_enable (scan_en),
    .gated_clk   (div2_clk)
  );

  acq_clock_gate u_div4_gate (
    .clk         (core_clk),
    .enable      (div4_enable),
    .test_enable (scan_en),
    .gated_clk   (div4_clk)
  );

  // common release
  // the related domains leave reset on one clk_core edge that is also a clk_div2 and
  // clk_div4 edge, so the release is timed as a synchronous path instead of being
  // synchronized once per divided clock
  always_ff @(posedge core_clk or negedge phase_rst_n) begin
    if (!phase_rst_n) begin
      release_q <= 1'b0;
    end else if (phase == 2'd2) begin
      release_q <= 1'b1;
    end
  end

  assign rst_n = test_mode ? core_rst_n : release_q;

  // housekeeping side
  acq_reset_sync u_hk_reset (
    .clk         (hk_clk),
    .async_rst_n (hk_rst_n),
    .test_mode   (test_mode),
    .rst_n       (hk_side_rst_n)
  );

  // each side of the register port sees the other side's reset as a synchronous clear
  acq_sync u_core_state_hk (
    .clk      (hk_clk),
    .rst_n    (hk_side_rst_n),
    .async_in (core_rst_n),
    .sync_out (core_up_hk)
  );

  acq_sync u_hk_state_div4 (
    .clk      (div4_clk),
    .rst_n    (rst_n),
    .async_in (hk_rst_n),
    .sync_out (hk_up_div4)
  );

  assign core_down_hk = !core_up_hk;
  assign hk_down_div4 = !hk_up_div4;

endmodule
