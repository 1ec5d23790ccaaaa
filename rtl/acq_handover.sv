module acq_handover (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        survivor_request,
  input  logic [31:0] survivor_phase,
  input  logic [31:0] survivor_freq,
  input  logic [15:0] survivor_sig,
  input  logic [15:0] survivor_bkg,
  input  logic [7:0]  survivor_index,
  input  logic [31:0] survivor_last,
  input  logic [31:0] survivor_elapsed,
  input  logic        ho_ready,
  output logic        handover_ack,
  output logic        handover_busy,
  output logic        ho_valid,
  output logic [31:0] ho_phase,
  output logic [31:0] ho_freq,
  output logic [15:0] ho_sig_rate,
  output logic [15:0] ho_bkg_rate,
  output logic [7:0]  ho_index
);

  logic take;
  logic computing;
  logic [4:0] step;
  logic [31:0] multiplicand;
  logic [31:0] multiplier;
  logic [31:0] elapsed;
  logic [15:0] background_count;
  logic [31:0] remainder;
  logic [32:0] doubled;
  logic quotient_bit;
  logic signal_zero;
  logic signal_full;
  logic background_zero;
  logic background_full;
  logic serial_clk;
  logic result_clk;
  logic take_clk;

  assign take = survivor_request && !handover_ack && !handover_busy;

  // handshake with the scorer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      handover_ack <= 1'b0;
    end else if (take) begin
      handover_ack <= 1'b1;
    end else if (!survivor_request) begin
      handover_ack <= 1'b0;
    end
  end

  // the record is taken only while the scorer requests it, and computed for 32 cycles after
  acq_clock_gate u_serial_gate (
    .clk         (clk),
    .enable      (!rst_n | survivor_request | computing),
    .test_enable (scan_en),
    .gated_clk   (serial_clk)
  );

  acq_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (!rst_n | survivor_request | computing),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  acq_clock_gate u_take_gate (
    .clk         (clk),
    .enable      (!rst_n | survivor_request),
    .test_enable (scan_en),
    .gated_clk   (take_clk)
  );

  // a rate saturates exactly when elapsed <= 16 * count, which also covers elapsed = 0
  always_ff @(posedge take_clk or negedge rst_n) begin
    if (!rst_n) begin
      signal_zero <= 1'b0;
      signal_full <= 1'b0;
      background_zero <= 1'b0;
      background_full <= 1'b0;
    end else if (take) begin
      signal_zero <= (survivor_sig == 16'd0);
      signal_full <= (survivor_sig != 16'd0) && (survivor_elapsed <= {12'd0, survivor_sig, 4'd0});
      background_zero <= (survivor_bkg == 16'd0);
      background_full <= (survivor_bkg != 16'd0) && (survivor_elapsed <= {12'd0, survivor_bkg, 4'd0});
    end
  end

  // serial multiply and divide, one bit of each per cycle
  // ho_phase starts at phi and loses f * 2^i for every set bit i of last. The quotient bits
  // of the signal rate come in steps 0 to 15 and those of the background rate in 16 to 31.
  assign doubled = {remainder, 1'b0};
  assign quotient_bit = (doubled >= {1'b0, elapsed});

  always_ff @(posedge serial_clk or negedge rst_n) begin
    if (!rst_n) begin
      computing <= 1'b0;
      step <= 5'd0;
      multiplicand <= 32'd0;
      multiplier <= 32'd0;
      remainder <= 32'd0;
    end else if (take) begin
      computing <= 1'b1;
      step <= 5'd0;
      multiplicand <= survivor_freq;
      multiplier <= survivor_last;
      remainder <= {12'd0, survivor_sig, 4'd0};
    end else if (computing) begin
      step <= step + 5'd1;
      multiplicand <= {multiplicand[30:0], 1'b0};
      multiplier <= {1'b0, multiplier[31:1]};

      if (step == 5'd15) begin
        remainder <= {12'd0, background_count, 4'd0};
      end else if (quotient_bit) begin
        remainder <= 32'(doubled - {1'b0, elapsed});
      end else begin
        remainder <= doubled[31:0];
      end

      if (step == 5'd31) begin
        computing <= 1'b0;
      end
    end
  end

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      ho_phase <= 32'd0;
      ho_sig_rate <= 16'd0;
      ho_bkg_rate <= 16'd0;
    end else if (take) begin
      ho_phase <= survivor_phase;
    end else if (computing) begin
      if (multiplier[0]) begin
        ho_phase <= ho_phase - multiplicand;
      end

      if (step[4]) begin
        ho_bkg_rate <= {ho_bkg_rate[14:0], quotient_bit};
      end else begin
        ho_sig_rate <= {ho_sig_rate[14:0], quotient_bit};
      end

      if (step == 5'd15) begin
        if (signal_zero) begin
          ho_sig_rate <= 16'h0000;
        end else if (signal_full) begin
          ho_sig_rate <= 16'hFFFF;
        end
      end

      if (step == 5'd31) begin
        if (background_zero) begin
          ho_bkg_rate <= 16'h0000;
        end else if (background_full) begin
          ho_bkg_rate <= 16'hFFFF;
        end
      end
    end
  end

  always_ff @(posedge take_clk or negedge rst_n) begin
    if (!rst_n) begin
      elapsed <= 32'd0;
      background_count <= 16'd0;
      ho_freq <= 32'd0;
      ho_index <= 8'd0;
    end else if (take) begin
      elapsed <= survivor_elapsed;
      background_count <= survivor_bkg;
      ho_freq <= survivor_freq;
      ho_index <= survivor_index;
    end
  end

  // presentation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ho_valid <= 1'b0;
      handover_busy <= 1'b0;
    end else if (take) begin
      handover_busy <= 1'b1;
    end else if (computing && step == 5'd31) begin
      ho_valid <= 1'b1;
    end else if (ho_valid && ho_ready) begin
      ho_valid <= 1'b0;
      handover_busy <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  // checks
  // a scan shift leaves any state, so the checks are off from a shift until the next reset
  bit checks_off;

  shift_seen : assert property (@(posedge scan_en) 1'b1) checks_off = 1'b1;

  reset_seen : assert property (@(negedge rst_n) 1'b1) checks_off = scan_en;

  shift_ended_in_reset : assert property (@(negedge scan_en) 1'b1) if (!rst_n) checks_off = 1'b0;

  // the scorer declares only while the handover is idle
  request_when_idle : assert property (@(posedge clk) disable iff (!rst_n || scan_en || checks_off)
    survivor_request |-> (handover_ack || !handover_busy));
`endif

endmodule
