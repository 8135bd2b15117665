module sru_broadcast
  import sru_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         stall,
  input  logic         scan_en,

  // operand select, one cycle after the input-buffer address
  input  logic [1:0]   source,
  input  logic         buffer,
  input  logic [1:0]   field,
  input  logic [2:0]   index,
  input  logic         parity,
  input  logic [127:0] ibuf0_rdata,
  input  logic [127:0] ibuf1_rdata,

  // reducer results
  input  logic         result_valid,
  input  tag_t         result_tag,
  input  logic [27:0]  result_value,

  output logic [27:0]  operand
);

  localparam logic [1:0] SOURCE_ZERO = 2'd0;
  localparam logic [1:0] SOURCE_IBUF = 2'd1;
  localparam logic [1:0] SOURCE_V = 2'd2;
  localparam logic [1:0] SOURCE_Y = 2'd3;

  // v and y stores, one half per frame parity, addressed by {parity, index}. Entries are not
  // reset: an entry that no result of the coefficient wrote is broadcast only in a slot whose
  // constants are all zero
  logic [15:0][27:0] v_store;
  logic [15:0][27:0] y_store;

  for (genvar p = 0; p < 2; p++) begin : g_parity
    for (genvar i = 0; i < 7; i++) begin : g_v
      logic v_clk;
      logic [27:0] value;

      sru_clock_gate u_gate (
        .clk(clk),
        .enable(!stall && result_valid && result_tag.dest == DEST_V
                && result_tag.index == 3'(i) && result_tag.parity == 1'(p)),
        .scan_en(scan_en),
        .gclk(v_clk)
      );

      always_ff @(posedge v_clk) begin
        value <= result_value;
      end

      assign v_store[8*p+i] = value;
    end

    assign v_store[8*p+7] = '0;

    for (genvar m = 0; m < 8; m++) begin : g_y
      logic y_clk;
      logic [27:0] value;

      sru_clock_gate u_gate (
        .clk(clk),
        .enable(!stall && result_valid && result_tag.dest == DEST_Y
                && result_tag.index == 3'(m) && result_tag.parity == 1'(p)),
        .scan_en(scan_en),
        .gclk(y_clk)
      );

      always_ff @(posedge y_clk) begin
        value <= result_value;
      end

      assign y_store[8*p+m] = value;
    end
  end

  // operand select
  logic [127:0] ibuf_word;
  logic [27:0]  ibuf_residue;
  logic [27:0]  selected;

  assign ibuf_word = buffer ? ibuf1_rdata : ibuf0_rdata;
  assign ibuf_residue = ibuf_word[32*field +: 28];

  always_comb begin
    case (source)
      SOURCE_IBUF: selected = ibuf_residue;
      SOURCE_V:    selected = v_store[{parity, index}];
      SOURCE_Y:    selected = y_store[{parity, index}];
      SOURCE_ZERO: selected = '0;
      default:     selected = '0;
    endcase
  end

  // broadcast register
  logic operand_clk;

  sru_clock_gate u_operand_gate (
    .clk(clk),
    .enable(!stall),
    .scan_en(scan_en),
    .gclk(operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand <= selected;
  end

endmodule
