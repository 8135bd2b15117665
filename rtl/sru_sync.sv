module sru_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1;

  // plain flops: this chain is what brings a reset or a handshake signal into the domain
  always_ff @(posedge clk) begin
    stage1 <= d;
    q <= stage1;
  end

endmodule
