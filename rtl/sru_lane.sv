module sru_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        stall,
  input  logic        scan_en,
  input  logic [27:0] operand,
  input  logic [27:0] constant,
  input  logic        clear,
  input  logic        last,
  output logic [59:0] drain_sum,
  output logic [59:0] drain_carry
);

  logic pipe_clk;
  logic drain_clk;
  logic [2:0] clear_pipe;
  logic [2:0] last_pipe;

  sru_clock_gate u_pipe_gate (
    .clk(clk),
    .enable(rst || !stall),
    .scan_en(scan_en),
    .gclk(pipe_clk)
  );

  sru_clock_gate u_drain_gate (
    .clk(clk),
    .enable(!stall && last_pipe[2]),
    .scan_en(scan_en),
    .gclk(drain_clk)
  );

  // operand copy and constant
  logic [27:0] operand_q;
  logic [27:0] constant_q;

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      clear_pipe <= '0;
      last_pipe <= '0;
    end else begin
      clear_pipe <= {clear_pipe[1:0], clear};
      last_pipe <= {last_pipe[1:0], last};
    end
  end

  always_ff @(posedge pipe_clk) begin
    operand_q <= operand;
    constant_q <= constant;
  end

  // partial products in three groups of constant bits (9, 9, 10)
  logic [8:0][36:0] low_rows;
  logic [8:0][36:0] middle_rows;
  logic [9:0][37:0] high_rows;
  logic [36:0] low_sum;
  logic [36:0] low_carry;
  logic [36:0] middle_sum;
  logic [36:0] middle_carry;
  logic [37:0] high_sum;
  logic [37:0] high_carry;

  for (genvar j = 0; j < 9; j++) begin : g_low_rows
    assign low_rows[j] = 37'(operand_q & {28{constant_q[j]}}) << j;
    assign middle_rows[j] = 37'(operand_q & {28{constant_q[9+j]}}) << j;
  end

  for (genvar j = 0; j < 10; j++) begin : g_high_rows
    assign high_rows[j] = 38'(operand_q & {28{constant_q[18+j]}}) << j;
  end

  sru_csa_tree #(
    .ROWS(9),
    .WIDTH(37)
  ) u_low_tree (
    .rows(low_rows),
    .sum(low_sum),
    .carry(low_carry)
  );

  sru_csa_tree #(
    .ROWS(9),
    .WIDTH(37)
  ) u_middle_tree (
    .rows(middle_rows),
    .sum(middle_sum),
    .carry(middle_carry)
  );

  sru_csa_tree #(
    .ROWS(10),
    .WIDTH(38)
  ) u_high_tree (
    .rows(high_rows),
    .sum(high_sum),
    .carry(high_carry)
  );

  logic [36:0] low_sum_q;
  logic [36:0] low_carry_q;
  logic [36:0] middle_sum_q;
  logic [36:0] middle_carry_q;
  logic [37:0] high_sum_q;
  logic [37:0] high_carry_q;

  always_ff @(posedge pipe_clk) begin
    low_sum_q <= low_sum;
    low_carry_q <= low_carry;
    middle_sum_q <= middle_sum;
    middle_carry_q <= middle_carry;
    high_sum_q <= high_sum;
    high_carry_q <= high_carry;
  end

  // product in two rows
  logic [55:0] product_sum;
  logic [55:0] product_carry;

  sru_csa_tree #(
    .ROWS(6),
    .WIDTH(56)
  ) u_product_tree (
    .rows({
      {high_carry_q, 18'd0},
      {high_sum_q, 18'd0},
      56'({middle_carry_q, 9'd0}),
      56'({middle_sum_q, 9'd0}),
      56'(low_carry_q),
      56'(low_sum_q)
    }),
    .sum(product_sum),
    .carry(product_carry)
  );

  logic [55:0] product_sum_q;
  logic [55:0] product_carry_q;

  always_ff @(posedge pipe_clk) begin
    product_sum_q <= product_sum;
    product_carry_q <= product_carry;
  end

  // accumulation loop
  logic [59:0] loop_sum;
  logic [59:0] loop_carry;
  logic [59:0] kept_sum;
  logic [59:0] kept_carry;
  logic [59:0] next_sum;
  logic [59:0] next_carry;

  assign kept_sum = clear_pipe[2] ? '0 : loop_sum;
  assign kept_carry = clear_pipe[2] ? '0 : loop_carry;

  sru_csa_tree #(
    .ROWS(4),
    .WIDTH(60)
  ) u_loop_tree (
    .rows({kept_carry, kept_sum, 60'(product_carry_q), 60'(product_sum_q)}),
    .sum(next_sum),
    .carry(next_carry)
  );

  // no reset: the first product of every sum comes with clear_pipe[2], which zeroes the loop
  always_ff @(posedge pipe_clk) begin
    loop_sum <= next_sum;
    loop_carry <= next_carry;
  end

  // drain
  always_ff @(posedge drain_clk) begin
    drain_sum <= next_sum;
    drain_carry <= next_carry;
  end

endmodule
