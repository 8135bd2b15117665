module sru_reducer
  import sru_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   stall,
  input  logic                   scan_en,
  input  logic [LANES-1:0][59:0] lane_sum,
  input  logic [LANES-1:0][59:0] lane_carry,
  input  logic [54:0]            corr_product,
  input  logic                   in_valid,
  input  logic [2:0]             in_select,
  input  logic [3:0]             in_entry,
  input  tag_t                   in_tag,
  input  logic                   table_we,
  input  logic [2:0]             table_word,
  input  logic [127:0]           table_data,
  output logic [14:0][27:0]      modulus,
  output logic                   out_valid,
  output logic [27:0]            out_value,
  output tag_t                   out_tag,
  output logic                   next_valid,
  output tag_t                   next_tag
);

  // modulus and -m^-1 table
  logic [14:0][31:0] inverse;

  for (genvar w = 0; w < 8; w++) begin : g_table
    localparam int ENTRIES = (w < 7) ? 2 : 1;
    logic table_clk;

    sru_clock_gate u_table_gate (
      .clk(clk),
      .enable(!stall && table_we && table_word == 3'(w)),
      .scan_en(scan_en),
      .gclk(table_clk)
    );

    for (genvar h = 0; h < ENTRIES; h++) begin : g_entry
      logic [27:0] entry_modulus;
      logic [31:0] entry_inverse;

      // no reset: every reload writes all entries before the first coefficient
      always_ff @(posedge table_clk) begin
        entry_modulus <= table_data[64*h+:28];
        entry_inverse <= table_data[64*h+32+:32];
      end

      assign modulus[2*w+h] = entry_modulus;
      assign inverse[2*w+h] = entry_inverse;
    end
  end

  logic [7:1] valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else if (!stall) begin
      valid <= {valid[6:1], in_valid};
    end
  end

  logic [7:1] stage_clk;
  logic [7:1] stage_enable;

  assign stage_enable = {valid[6:1], in_valid};

  for (genvar k = 1; k <= 7; k++) begin : g_stage_gate
    logic gclk;

    sru_clock_gate u_stage_gate (
      .clk(clk),
      .enable(rst || (!stall && stage_enable[k])),
      .scan_en(scan_en),
      .gclk(gclk)
    );

    assign stage_clk[k] = gclk;
  end

  // 1: operand select
  logic [59:0] selected_sum;
  logic [59:0] selected_carry;

  always_comb begin
    selected_sum = 60'(corr_product);
    selected_carry = '0;
    for (int l = 0; l < LANES; l++) begin
      if (in_select == 3'(l)) begin
        selected_sum = lane_sum[l];
        selected_carry = lane_carry[l];
      end
    end
  end

  logic [59:0] sum_1;
  logic [59:0] carry_1;
  logic [3:0] entry_1;
  tag_t tag_1;

  always_ff @(posedge stage_clk[1]) begin
    if (rst)
      tag_1 <= '0;
    else
      tag_1 <= in_tag;
  end

  always_ff @(posedge stage_clk[1]) begin
    sum_1 <= selected_sum;
    carry_1 <= selected_carry;
    entry_1 <= in_entry;
  end

  // 2: T and -m^-1
  logic [59:0] total;

  sru_adder #(
    .WIDTH(60)
  ) u_total_adder (
    .a(sum_1),
    .b(carry_1),
    .carry_in(1'b0),
    .sum(total)
  );

  logic [59:0] total_2;
  logic [31:0] inverse_2;
  logic [3:0] entry_2;
  tag_t tag_2;

  always_ff @(posedge stage_clk[2]) begin
    if (rst)
      tag_2 <= '0;
    else
      tag_2 <= tag_1;
  end

  always_ff @(posedge stage_clk[2]) begin
    total_2 <= total;
    inverse_2 <= inverse[entry_1];
    entry_2 <= entry_1;
  end

  // 3: rows of T * -m^-1 mod 2^32, multiplier split at bit 16
  logic [15:0][31:0] factor_low_rows;
  logic [15:0][15:0] factor_high_rows;
  logic [31:0] factor_low_sum;
  logic [31:0] factor_low_carry;
  logic [15:0] factor_high_sum;
  logic [15:0] factor_high_carry;

  for (genvar j = 0; j < 16; j++) begin : g_factor_rows
    assign factor_low_rows[j] = (total_2[31:0] & {32{inverse_2[j]}}) << j;
    assign factor_high_rows[j] = (total_2[15:0] & {16{inverse_2[16+j]}}) << j;
  end

  sru_csa_tree #(
    .ROWS(16),
    .WIDTH(32)
  ) u_factor_low_tree (
    .rows(factor_low_rows),
    .sum(factor_low_sum),
    .carry(factor_low_carry)
  );

  sru_csa_tree #(
    .ROWS(16),
    .WIDTH(16)
  ) u_factor_high_tree (
    .rows(factor_high_rows),
    .sum(factor_high_sum),
    .carry(factor_high_carry)
  );

  logic [31:0] factor_low_sum_3;
  logic [31:0] factor_low_carry_3;
  logic [15:0] factor_high_sum_3;
  logic [15:0] factor_high_carry_3;
  logic [27:0] total_high_3;
  logic total_low_nonzero_3;
  logic [3:0] entry_3;
  tag_t tag_3;

  always_ff @(posedge stage_clk[3]) begin
    if (rst)
      tag_3 <= '0;
    else
      tag_3 <= tag_2;
  end

  always_ff @(posedge stage_clk[3]) begin
    factor_low_sum_3 <= factor_low_sum;
    factor_low_carry_3 <= factor_low_carry;
    factor_high_sum_3 <= factor_high_sum;
    factor_high_carry_3 <= factor_high_carry;
    total_high_3 <= total_2[59:32];
    total_low_nonzero_3 <= |total_2[31:0];
    entry_3 <= entry_2;
  end

  // 4: factor f = T * -m^-1 mod 2^32 and the modulus
  logic [31:0] factor_sum;
  logic [31:0] factor_carry;

  sru_csa_tree #(
    .ROWS(4),
    .WIDTH(32)
  ) u_factor_tree (
    .rows({
      {factor_high_carry_3, 16'd0},
      {factor_high_sum_3, 16'd0},
      factor_low_carry_3,
      factor_low_sum_3
    }),
    .sum(factor_sum),
    .carry(factor_carry)
  );

  logic [31:0] factor;

  sru_adder #(
    .WIDTH(32)
  ) u_factor_adder (
    .a(factor_sum),
    .b(factor_carry),
    .carry_in(1'b0),
    .sum(factor)
  );

  logic [31:0] factor_4;
  logic [27:0] modulus_4;
  logic [27:0] total_high_4;
  logic total_low_nonzero_4;
  tag_t tag_4;

  always_ff @(posedge stage_clk[4]) begin
    if (rst)
      tag_4 <= '0;
    else
      tag_4 <= tag_3;
  end

  always_ff @(posedge stage_clk[4]) begin
    factor_4 <= factor;
    modulus_4 <= modulus[entry_3];
    total_high_4 <= total_high_3;
    total_low_nonzero_4 <= total_low_nonzero_3;
  end

  // 5: rows of f * m + (T / 2^32 + carry) * 2^32, factor split at bit 16
  // T mod 2^32 and (f * m) mod 2^32 add up to 0 or 2^32, so only the upper part of T and a carry of
  // one where T mod 2^32 is nonzero enter the sum
  logic [15:0][43:0] low_rows;
  logic [17:0][44:0] high_rows;
  logic [43:0] low_sum;
  logic [43:0] low_carry;
  logic [44:0] high_sum;
  logic [44:0] high_carry;

  for (genvar j = 0; j < 16; j++) begin : g_product_rows
    assign low_rows[j] = 44'(modulus_4 & {28{factor_4[j]}}) << j;
    assign high_rows[j] = 45'(modulus_4 & {28{factor_4[16+j]}}) << j;
  end

  assign high_rows[16] = 45'({total_high_4, 16'd0});
  assign high_rows[17] = 45'({total_low_nonzero_4, 16'd0});

  sru_csa_tree #(
    .ROWS(16),
    .WIDTH(44)
  ) u_low_tree (
    .rows(low_rows),
    .sum(low_sum),
    .carry(low_carry)
  );

  sru_csa_tree #(
    .ROWS(18),
    .WIDTH(45)
  ) u_high_tree (
    .rows(high_rows),
    .sum(high_sum),
    .carry(high_carry)
  );

  logic [43:0] low_sum_5;
  logic [43:0] low_carry_5;
  logic [44:0] high_sum_5;
  logic [44:0] high_carry_5;
  logic [27:0] modulus_5;
  tag_t tag_5;

  always_ff @(posedge stage_clk[5]) begin
    if (rst)
      tag_5 <= '0;
    else
      tag_5 <= tag_4;
  end

  always_ff @(posedge stage_clk[5]) begin
    low_sum_5 <= low_sum;
    low_carry_5 <= low_carry;
    high_sum_5 <= high_sum;
    high_carry_5 <= high_carry;
    modulus_5 <= modulus_4;
  end

  // 6: U = (T + f * m) / 2^32
  logic [60:0] reduced_sum;
  logic [60:0] reduced_carry;
  logic [60:0] reduced_total;

  sru_csa_tree #(
    .ROWS(4),
    .WIDTH(61)
  ) u_reduced_tree (
    .rows({
      {high_carry_5, 16'd0},
      {high_sum_5, 16'd0},
      61'(low_carry_5),
      61'(low_sum_5)
    }),
    .sum(reduced_sum),
    .carry(reduced_carry)
  );

  sru_adder #(
    .WIDTH(61)
  ) u_reduced_adder (
    .a(reduced_sum),
    .b(reduced_carry),
    .carry_in(1'b0),
    .sum(reduced_total)
  );

  logic [28:0] reduced_6;
  logic [27:0] modulus_6;
  tag_t tag_6;

  always_ff @(posedge stage_clk[6]) begin
    if (rst)
      tag_6 <= '0;
    else
      tag_6 <= tag_5;
  end

  always_ff @(posedge stage_clk[6]) begin
    reduced_6 <= reduced_total[60:32];
    modulus_6 <= modulus_5;
  end

  // 7: final subtraction
  logic [28:0] difference;

  sru_adder #(
    .WIDTH(29)
  ) u_subtractor (
    .a(reduced_6),
    .b(~{1'b0, modulus_6}),
    .carry_in(1'b1),
    .sum(difference)
  );

  always_ff @(posedge stage_clk[7]) begin
    if (rst)
      out_tag <= '0;
    else
      out_tag <= tag_6;
  end

  always_ff @(posedge stage_clk[7]) begin
    out_value <= difference[28] ? reduced_6[27:0] : difference[27:0];
  end

  assign out_valid = valid[7];

  // the result that the last stage takes next
  assign next_valid = valid[6];
  assign next_tag = tag_6;

endmodule
