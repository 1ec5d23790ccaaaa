module acq_lane_square (
  input  logic [14:0] magnitude,
  input  logic        increment,
  output logic [30:0] square
);

  // (magnitude + increment)^2 = magnitude^2 + increment * (2 * magnitude + 1)
  logic [14:0][30:0] terms;
  logic [8:0][30:0] rows;
  logic [30:0] sum;
  logic [30:0] carry;

  // folded square, bit i alone at 2i and each product of bits i < j once at i + j + 1
  for (genvar i = 0; i < 15; i++) begin : g_term
    assign terms[i] = {31{magnitude[i]}} & ((31'(magnitude >> (i + 1)) << (2 * i + 2)) | (31'(1) << (2 * i)));
  end

  // term i spans bits 2i to i + 15, so terms i and i + 8 never overlap
  for (genvar r = 0; r < 7; r++) begin : g_pair
    assign rows[r] = terms[r] | terms[r + 8];
  end

  assign rows[7] = terms[7];
  assign rows[8] = {31{increment}} & 31'({magnitude, 1'b1});

  acq_lane_csa_tree #(
    .WIDTH (31),
    .COUNT (9)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

  assign square = sum + carry;

endmodule
