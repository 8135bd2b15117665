module sru_csa_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  localparam int GROUPS = ROWS / 3;
  localparam int NEXT_ROWS = ROWS - GROUPS;

  logic [NEXT_ROWS-1:0][WIDTH-1:0] next_rows;

  // one level of 3:2 compressors
  for (genvar g = 0; g < GROUPS; g++) begin : g_csa
    sru_csa #(
      .WIDTH(WIDTH)
    ) u_csa (
      .a(rows[3*g]),
      .b(rows[3*g+1]),
      .c(rows[3*g+2]),
      .sum(next_rows[2*g]),
      .carry(next_rows[2*g+1])
    );
  end

  for (genvar r = 3 * GROUPS; r < ROWS; r++) begin : g_pass
    assign next_rows[r-GROUPS] = rows[r];
  end

  // remaining levels
  if (NEXT_ROWS > 2) begin : g_next
    sru_csa_tree #(
      .ROWS(NEXT_ROWS),
      .WIDTH(WIDTH)
    ) u_next (
      .rows(next_rows),
      .sum(sum),
      .carry(carry)
    );
  end else begin : g_last
    assign sum = next_rows[0];
    assign carry = next_rows[1];
  end

endmodule
