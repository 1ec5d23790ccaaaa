module acq_lane_update (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [7:0]  booth_negative,
  input  logic [8:0]  booth_one_low,
  input  logic [8:0]  booth_two_low,
  input  logic [8:0]  booth_one_high,
  input  logic [8:0]  booth_two_high,
  input  logic        event_word,
  input  logic        count_clear,
  input  logic [1:0]  slot,
  input  logic        pass_end,
  input  logic [2:0]  group,

  input  logic [4:0]  decay,
  input  logic [15:0] window,
  input  logic [4:0]  kp_shift,
  input  logic [4:0]  kf_shift,
  input  logic        window_loaded,

  input  logic        load,
  input  logic [31:0] load_phase,
  input  logic [31:0] load_frequency,
  input  logic [31:0] load_variance,
  input  logic [15:0] load_signal,
  input  logic [15:0] load_background,

  output logic [31:0] result_phase,
  output logic [31:0] result_frequency,
  output logic [31:0] result_variance,
  output logic [15:0] result_signal,
  output logic [15:0] result_background,
  output logic [1:0]  result_slot,
  output logic        result_pass_end,
  output logic [2:0]  result_group
);

  function automatic logic [4:0] bit_length(input logic [15:0] value);
    bit_length = 5'd0;
    for (int i = 0; i < 16; i++) begin
      if (value[i]) begin
        bit_length = 5'(i + 1);
      end
    end
  endfunction

  function automatic logic [15:0] saturating_increment(input logic [15:0] value);
    saturating_increment = (value == 16'hFFFF) ? value : value + 16'd1;
  endfunction

  // working state, read by U1 and written by U4
  logic [31:0] state_phase;
  logic [31:0] state_frequency;
  logic [31:0] state_variance;
  logic [15:0] state_signal;
  logic [15:0] state_background;

  // U2 inputs
  logic [31:0] partial_sum_u2;
  logic [31:0] partial_carry_u2;
  logic [31:0] frequency_u2;
  logic [31:0] decayed_u2;
  logic [15:0] signal_u2;
  logic [15:0] background_u2;
  logic [4:0]  class_u2;
  logic        event_u2;
  logic [1:0]  slot_u2;
  logic        pass_end_u2;
  logic [2:0]  group_u2;

  // U3 inputs
  logic [31:0] predicted_u3;
  logic [31:0] frequency_u3;
  logic [31:0] decayed_u3;
  logic [15:0] signal_u3;
  logic [15:0] background_u3;
  logic [14:0] magnitude_u3;
  logic        increment_u3;
  logic        signal_hit_u3;
  logic        background_hit_u3;
  logic [8:0]  scale_u3;
  logic [1:0]  slot_u3;
  logic        pass_end_u3;
  logic [2:0]  group_u3;

  // U4 inputs
  logic [31:0] phase_u4;
  logic [31:0] frequency_u4;
  logic [31:0] decayed_u4;
  logic [30:0] square_u4;
  logic [8:0]  scale_u4;
  logic [15:0] signal_u4;
  logic [15:0] background_u4;
  logic [1:0]  slot_u4;
  logic        pass_end_u4;
  logic [2:0]  group_u4;
  logic        square_zero;
  logic        square_background;
  logic        square_load;
  logic        square_clk;

  // U1 carry-save prediction, decay and count class
  logic [31:0] partial_sum;
  logic [31:0] partial_carry;
  logic [31:0] decay_amount;
  logic [31:0] decayed;
  logic        counts_cleared;
  logic [15:0] signal_base;
  logic [15:0] background_base;
  logic [5:0]  class_sum;
  logic [4:0]  class_index;

  acq_lane_product u_product (
    .phase     (state_phase),
    .frequency (state_frequency),
    .negative  (booth_negative),
    .one_low   (booth_one_low),
    .two_low   (booth_two_low),
    .one_high  (booth_one_high),
    .two_high  (booth_two_high),
    .sum       (partial_sum),
    .carry     (partial_carry)
  );

  assign decay_amount = event_word ? (state_variance >> decay) : 32'd0;
  assign decayed = state_variance - decay_amount;

  assign counts_cleared = event_word & count_clear;
  assign signal_base = counts_cleared ? 16'd0 : state_signal;
  assign background_base = counts_cleared ? 16'd0 : state_background;
  assign class_sum = 6'(bit_length(signal_base)) + 6'd16 - 6'(bit_length(background_base));
  assign class_index = class_sum[5] ? 5'd31 : class_sum[4:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_sum_u2 <= 32'd0;
      partial_carry_u2 <= 32'd0;
      frequency_u2 <= 32'd0;
      decayed_u2 <= 32'd0;
      signal_u2 <= 16'd0;
      background_u2 <= 16'd0;
      class_u2 <= 5'd0;
      event_u2 <= 1'b0;
      slot_u2 <= 2'd0;
      pass_end_u2 <= 1'b0;
      group_u2 <= 3'd0;
    end else begin
      partial_sum_u2 <= partial_sum;
      partial_carry_u2 <= partial_carry;
      frequency_u2 <= state_frequency;
      decayed_u2 <= decayed;
      signal_u2 <= signal_base;
      background_u2 <= background_base;
      class_u2 <= class_index;
      event_u2 <= event_word;
      slot_u2 <= slot;
      pass_end_u2 <= pass_end;
      group_u2 <= group;
    end
  end

  // U2 predicted phase, wrapped error and class
  logic [31:0] predicted;
  logic [15:0] phase_error;
  logic        in_window_positive;
  logic        in_window_negative;
  logic        in_window;
  logic [14:0] magnitude;
  logic [7:0]  weight;
  logic [8:0]  scale;

  assign predicted = partial_sum_u2 + partial_carry_u2;
  assign phase_error = predicted[31:16];

  // a negative error e lies in the window when -e <= window, that is ~e < window
  assign in_window_positive = phase_error <= window;
  assign in_window_negative = ~phase_error < window;
  assign in_window = phase_error[15] ? in_window_negative : in_window_positive;

  // ones' complement magnitude, completed by the squarer's increment
  // a background event implies window < 32768, so window fits the same 15 bits
  always_comb begin
    if (!event_u2) begin
      magnitude = 15'd0;
    end else if (in_window) begin
      magnitude = phase_error[14:0] ^ {15{phase_error[15]}};
    end else begin
      magnitude = window[14:0];
    end
  end

  acq_weight_rom u_weight_rom (
    .index  (class_u2),
    .weight (weight)
  );

  assign scale = 9'd256 - 9'(weight);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      predicted_u3 <= 32'd0;
      frequency_u3 <= 32'd0;
      decayed_u3 <= 32'd0;
      signal_u3 <= 16'd0;
      background_u3 <= 16'd0;
      magnitude_u3 <= 15'd0;
      increment_u3 <= 1'b0;
      signal_hit_u3 <= 1'b0;
      background_hit_u3 <= 1'b0;
      scale_u3 <= 9'd0;
      slot_u3 <= 2'd0;
      pass_end_u3 <= 1'b0;
      group_u3 <= 3'd0;
    end else begin
      predicted_u3 <= predicted;
      frequency_u3 <= frequency_u2;
      decayed_u3 <= decayed_u2;
      signal_u3 <= signal_u2;
      background_u3 <= background_u2;
      magnitude_u3 <= magnitude;
      increment_u3 <= event_u2 & in_window & phase_error[15];
      signal_hit_u3 <= event_u2 & in_window;
      background_hit_u3 <= event_u2 & ~in_window;
      scale_u3 <= scale;
      slot_u3 <= slot_u2;
      pass_end_u3 <= pass_end_u2;
      group_u3 <= group_u2;
    end
  end

  // U3 corrections, error squared and counts
  logic [31:0] error_scaled;
  logic [31:0] phase_correction;
  logic [31:0] frequency_correction;
  logic [31:0] next_phase;
  logic [31:0] next_frequency;
  logic [30:0] error_square;
  logic [15:0] next_signal;
  logic [15:0] next_background;

  assign error_scaled = {predicted_u3[31:16], 16'd0};
  assign phase_correction = $signed(error_scaled) >>> kp_shift;
  assign frequency_correction = $signed(error_scaled) >>> kf_shift;
  assign next_phase = signal_hit_u3 ? predicted_u3 - phase_correction : predicted_u3;
  assign next_frequency = signal_hit_u3 ? frequency_u3 - frequency_correction : frequency_u3;

  acq_lane_square u_square (
    .magnitude (magnitude_u3),
    .increment (increment_u3),
    .square    (error_square)
  );

  assign next_signal = signal_hit_u3 ? saturating_increment(signal_u3) : signal_u3;
  assign next_background = background_hit_u3 ? saturating_increment(background_u3) : background_u3;

  // the square changes only with a signal event, between signal, background and no event,
  // and with the window; a background square is the window's, so it repeats until the
  // window copy loads, and the flag is cleared before the first magnitude of a new window
  assign square_load = signal_hit_u3
                    | (background_hit_u3 & !square_background)
                    | (!signal_hit_u3 & !background_hit_u3 & !square_zero);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_zero <= 1'b1;
      square_background <= 1'b0;
    end else begin
      if (square_load) begin
        square_zero <= !signal_hit_u3 && !background_hit_u3;
      end
      if (window_loaded) begin
        square_background <= 1'b0;
      end else if (square_load) begin
        square_background <= background_hit_u3;
      end
    end
  end

  acq_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (!rst_n | square_load),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  always_ff @(posedge square_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_u4 <= 31'd0;
    end else begin
      square_u4 <= error_square;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_u4 <= 32'd0;
      frequency_u4 <= 32'd0;
      decayed_u4 <= 32'd0;
      scale_u4 <= 9'd0;
      signal_u4 <= 16'd0;
      background_u4 <= 16'd0;
      slot_u4 <= 2'd0;
      pass_end_u4 <= 1'b0;
      group_u4 <= 3'd0;
    end else begin
      phase_u4 <= next_phase;
      frequency_u4 <= next_frequency;
      decayed_u4 <= decayed_u3;
      scale_u4 <= scale_u3;
      signal_u4 <= next_signal;
      background_u4 <= next_background;
      slot_u4 <= slot_u3;
      pass_end_u4 <= pass_end_u3;
      group_u4 <= group_u3;
    end
  end

  // U4 weighted variance and state write
  logic [31:0] next_variance;

  acq_lane_variance u_variance (
    .decayed      (decayed_u4),
    .error_square (square_u4),
    .scale        (scale_u4),
    .variance     (next_variance)
  );

  assign result_phase = phase_u4;
  assign result_frequency = frequency_u4;
  assign result_variance = next_variance;
  assign result_signal = signal_u4;
  assign result_background = background_u4;
  assign result_slot = slot_u4;
  assign result_pass_end = pass_end_u4;
  assign result_group = group_u4;

  // the next group's state replaces the result at a pass boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_phase <= 32'd0;
      state_frequency <= 32'd0;
      state_variance <= 32'd0;
      state_signal <= 16'd0;
      state_background <= 16'd0;
    end else if (load) begin
      state_phase <= load_phase;
      state_frequency <= load_frequency;
      state_variance <= load_variance;
      state_signal <= load_signal;
      state_background <= load_background;
    end else begin
      state_phase <= result_phase;
      state_frequency <= result_frequency;
      state_variance <= result_variance;
      state_signal <= result_signal;
      state_background <= result_background;
    end
  end

endmodule
