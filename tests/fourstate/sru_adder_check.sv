`timescale 1ns / 1ps

module sru_adder_check;

  localparam int VECTORS = 200;

  // every width that the design instantiates
  logic [60:0] a;
  logic [60:0] b;
  logic carry_in;
  logic [26:0] sum_27;
  logic [28:0] sum_29;
  logic [31:0] sum_32;
  logic [54:0] sum_55;
  logic [59:0] sum_60;
  logic [60:0] sum_61;

  sru_adder #(.WIDTH(27)) u_27 (.a(a[26:0]), .b(b[26:0]), .carry_in(carry_in), .sum(sum_27));
  sru_adder #(.WIDTH(29)) u_29 (.a(a[28:0]), .b(b[28:0]), .carry_in(carry_in), .sum(sum_29));
  sru_adder #(.WIDTH(32)) u_32 (.a(a[31:0]), .b(b[31:0]), .carry_in(carry_in), .sum(sum_32));
  sru_adder #(.WIDTH(55)) u_55 (.a(a[54:0]), .b(b[54:0]), .carry_in(carry_in), .sum(sum_55));
  sru_adder #(.WIDTH(60)) u_60 (.a(a[59:0]), .b(b[59:0]), .carry_in(carry_in), .sum(sum_60));
  sru_adder #(.WIDTH(61)) u_61 (.a(a[60:0]), .b(b[60:0]), .carry_in(carry_in), .sum(sum_61));

  int unsigned state = 32'h1f12_3bb5;

  function automatic int unsigned random32();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // a bit is unknown with a probability that changes from vector to vector
  function automatic logic [60:0] operand(input int unknown_percent);
    logic [60:0] value;
    for (int i = 0; i < 61; i++)
      value[i] = (random32() % 100 < unknown_percent) ? 1'bx : 1'(random32());
    return value;
  endfunction

  initial begin
    for (int vector = 0; vector < VECTORS; vector++) begin
      a = operand(vector % 4 == 0 ? 0 : vector % 7);
      b = operand(vector % 4 == 0 ? 0 : vector % 5);
      carry_in = (vector % 9 == 0) ? 1'bx : 1'(random32());
      #1;
      $display("%b %b %b %b %b %b", sum_27, sum_29, sum_32, sum_55, sum_60, sum_61);
    end
    $finish;
  end

endmodule
