module sru_adder #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [LEVELS:0][WIDTH-1:0] generate_bits;
  logic [LEVELS:0][WIDTH-1:0] propagate_bits;
  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] carry;

  assign half_sum = a ^ b;
  assign generate_bits[0] = a & b;
  assign propagate_bits[0] = half_sum;

  // sklansky prefix tree
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      localparam int SOURCE = ((i >> l) << l) - 1;

      if (((i >> l) & 1) == 1) begin : g_merge
        assign generate_bits[l+1][i] = generate_bits[l][i] | (propagate_bits[l][i] & generate_bits[l][SOURCE]);
        assign propagate_bits[l+1][i] = propagate_bits[l][i] & propagate_bits[l][SOURCE];
      end else begin : g_keep
        assign generate_bits[l+1][i] = generate_bits[l][i];
        assign propagate_bits[l+1][i] = propagate_bits[l][i];
      end
    end
  end

  assign carry[0] = carry_in;

  for (genvar i = 1; i < WIDTH; i++) begin : g_carry
    assign carry[i] = generate_bits[LEVELS][i-1] | (propagate_bits[LEVELS][i-1] & carry_in);
  end

  assign sum = half_sum ^ carry;

endmodule
