module acq_lane_csa_tree #(
  parameter int WIDTH = 32,
  parameter int COUNT = 3
) (
  input  logic [COUNT-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]            sum,
  output logic [WIDTH-1:0]            carry
);

  // one level of 3:2 counters per instance, carries beyond WIDTH dropped
  localparam int GROUPS = COUNT / 3;
  localparam int REST = COUNT % 3;
  localparam int NEXT = 2 * GROUPS + REST;

  if (COUNT == 1) begin : g_single
    assign sum = rows[0];
    assign carry = '0;
  end else if (COUNT == 2) begin : g_pair
    assign sum = rows[0];
    assign carry = rows[1];
  end else begin : g_level
    logic [NEXT-1:0][WIDTH-1:0] next_rows;

    for (genvar g = 0; g < GROUPS; g++) begin : g_counter
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;
      logic [WIDTH-1:0] majority;

      assign first = rows[3 * g];
      assign second = rows[3 * g + 1];
      assign third = rows[3 * g + 2];
      assign majority = (first & second) | (first & third) | (second & third);
      assign next_rows[2 * g] = first ^ second ^ third;
      assign next_rows[2 * g + 1] = majority << 1;
    end

    for (genvar r = 0; r < REST; r++) begin : g_pass
      assign next_rows[2 * GROUPS + r] = rows[3 * GROUPS + r];
    end

    acq_lane_csa_tree #(
      .WIDTH (WIDTH),
      .COUNT (NEXT)
    ) u_next (
      .rows  (next_rows),
      .sum   (sum),
      .carry (carry)
    );
  end

endmodule
