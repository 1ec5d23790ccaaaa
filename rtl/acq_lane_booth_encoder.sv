module acq_lane_booth_encoder (
  input  logic [15:0] delta,
  input  logic        event_word,
  input  logic        predict_word,
  output logic [7:0]  negative,
  output logic [8:0]  one_low,
  output logic [8:0]  two_low,
  output logic [8:0]  one_high,
  output logic [8:0]  two_high
);

  // radix-4 digits of the unsigned delta, the last one never negative
  logic [18:0] extended;

  assign extended = {2'b00, delta, 1'b0};

  for (genvar j = 0; j < 9; j++) begin : g_digit
    logic [2:0] bits;
    logic one;
    logic two;

    assign bits = extended[2 * j +: 3];
    assign one = bits[1] ^ bits[0];
    assign two = (bits[2] & ~bits[1] & ~bits[0]) | (~bits[2] & bits[1] & bits[0]);

    // a predict word multiplies the frequency shifted up by 16 bits
    assign one_low[j] = one & event_word;
    assign two_low[j] = two & event_word;
    assign one_high[j] = one & predict_word;
    assign two_high[j] = two & predict_word;

    if (j < 8) begin : g_sign
      assign negative[j] = bits[2] & (event_word | predict_word);
    end
  end

endmodule
