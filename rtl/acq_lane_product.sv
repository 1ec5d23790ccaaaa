module acq_lane_product (
  input  logic [31:0] phase,
  input  logic [31:0] frequency,
  input  logic [7:0]  negative,
  input  logic [8:0]  one_low,
  input  logic [8:0]  two_low,
  input  logic [8:0]  one_high,
  input  logic [8:0]  two_high,
  output logic [31:0] sum,
  output logic [31:0] carry
);

  logic [9:0][31:0] rows;

  // partial products modulo 2^32
  // a negative digit inverts its row and adds one at the row's lowest bit, which is placed
  // in the empty low bits of the next row
  for (genvar j = 0; j < 9; j++) begin : g_row
    logic [31:0] magnitude;

    assign magnitude = ({32{one_low[j]}} & frequency)
                     | ({32{two_low[j]}} & (frequency << 1))
                     | ({32{one_high[j]}} & (frequency << 16))
                     | ({32{two_high[j]}} & (frequency << 17));

    if (j == 0) begin : g_first
      assign rows[j] = magnitude ^ {32{negative[j]}};
    end else if (j < 8) begin : g_middle
      assign rows[j] = ((magnitude ^ {32{negative[j]}}) << (2 * j)) | (32'(negative[j - 1]) << (2 * j - 2));
    end else begin : g_last
      assign rows[j] = (magnitude << (2 * j)) | (32'(negative[j - 1]) << (2 * j - 2));
    end
  end

  assign rows[9] = phase;

  acq_lane_csa_tree #(
    .WIDTH (32),
    .COUNT (10)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

endmodule
