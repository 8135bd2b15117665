// procedural copy of the sklansky adder with the same equations bit for bit. icarus spends most of a
// traffic cycle re-resolving the per-bit drivers of the structural form, so this run uses the copy.
module sru_adder #(
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  // at level l, every bit of an odd block of 2^l bits merges with the top bit of the block below
  function automatic logic [WIDTH-1:0] add(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b,
                                           input logic carry_in);
    logic [WIDTH-1:0] generate_bits;
    logic [WIDTH-1:0] propagate_bits;
    logic [WIDTH-1:0] merge;
    logic [WIDTH-1:0] source_generate;
    logic [WIDTH-1:0] source_propagate;
    logic [WIDTH-1:0] carry;

    generate_bits = a & b;
    propagate_bits = a ^ b;

    for (int l = 0; l < LEVELS; l++) begin
      merge = '0;
      source_generate = '0;
      source_propagate = '0;
      for (int base = 1 << l; base < WIDTH; base += 2 << l) begin
        for (int i = base; i < base + (1 << l) && i < WIDTH; i++) begin
          merge[i] = 1'b1;
          source_generate[i] = generate_bits[base - 1];
          source_propagate[i] = propagate_bits[base - 1];
        end
      end
      generate_bits = generate_bits | (propagate_bits & source_generate & merge);
      propagate_bits = propagate_bits & (source_propagate | ~merge);
    end

    carry = {generate_bits[WIDTH-2:0] | (propagate_bits[WIDTH-2:0] & {(WIDTH - 1){carry_in}}), carry_in};
    return (a ^ b) ^ carry;
  endfunction

  assign sum = add(a, b, carry_in);

endmodule
