module acq_lane_variance (
  input  logic [31:0] decayed,
  input  logic [30:0] error_square,
  input  logic [8:0]  scale,
  output logic [31:0] variance
);

  // (decayed * 256 + error_square * scale) / 256, saturated to 32 bits
  logic [8:0][40:0] rows;
  logic [40:0] sum;
  logic [40:0] carry;
  logic [32:0] total;

  // scale is 256 - weight, so bit 8 is set only when bits 7 to 0 are clear and shares row 0
  assign rows[0] = ({41{scale[0]}} & 41'(error_square)) | ({41{scale[8]}} & (41'(error_square) << 8));

  for (genvar j = 1; j < 8; j++) begin : g_row
    assign rows[j] = {41{scale[j]}} & (41'(error_square) << j);
  end

  assign rows[8] = 41'(decayed) << 8;

  acq_lane_csa_tree #(
    .WIDTH (41),
    .COUNT (9)
  ) u_tree (
    .rows  (rows),
    .sum   (sum),
    .carry (carry)
  );

  assign total = 33'((sum + carry) >> 8);
  assign variance = total[32] ? 32'hFFFF_FFFF : total[31:0];

endmodule
