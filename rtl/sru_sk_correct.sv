module sru_sk_correct
  import sru_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              stall,
  input  logic              scan_en,
  input  logic [14:0][27:0] modulus,
  input  logic [3:0]        na,
  input  logic              mb_we,
  input  logic              mb_word,
  input  logic [127:0]      mb_data,
  input  logic              result_valid,
  input  tag_t              result_tag,
  input  logic [27:0]       result_value,
  input  logic              next_valid,
  input  tag_t              next_tag,
  input  logic              corr_issue,
  input  logic              corr_parity,
  input  logic              corr_next_issue,
  input  logic [2:0]        corr_next_index,
  output logic [54:0]       corr_product,
  output logic              out_valid,
  output logic [2:0]        out_index,
  output logic [27:0]       out_value
);

  logic result_parity;
  logic [2:0] result_index;

  assign result_parity = result_tag.parity;
  assign result_index = result_tag.index;

  // [B]_q table
  logic [6:0][27:0] mb;

  for (genvar w = 0; w < 2; w++) begin : g_mb
    localparam int ENTRIES = (w == 0) ? 4 : 3;
    logic mb_clk;

    sru_clock_gate u_mb_gate (
      .clk(clk),
      .enable(!stall && mb_we && mb_word == 1'(w)),
      .scan_en(scan_en),
      .gclk(mb_clk)
    );

    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      logic [27:0] entry_mb;

      always_ff @(posedge mb_clk) begin
        entry_mb <= mb_data[32*e+:28];
      end

      assign mb[4*w+e] = entry_mb;
    end
  end

  // alpha store, centered on write
  logic alpha_write;
  logic [27:0] sk_modulus;
  logic alpha_negative;
  logic [26:0] alpha_complement;
  logic [1:0][26:0] k_magnitude;
  logic [1:0] k_negative;

  assign alpha_write = !stall && result_valid && result_tag.dest == DEST_ALPHA;

  // m_sk only changes with a table reload, long before the next alpha, so a registered copy
  // keeps the entry select out of the centering path
  logic sk_clk;

  sru_clock_gate u_sk_gate (
    .clk(clk),
    .enable(!stall),
    .scan_en(scan_en),
    .gclk(sk_clk)
  );

  always_ff @(posedge sk_clk) begin
    sk_modulus <= modulus[4'(na + 4'd6)];
  end

  assign alpha_negative = result_value > {1'b0, sk_modulus[27:1]};

  // m_sk - alpha is below 2^27 whenever it is used
  sru_adder #(
    .WIDTH(27)
  ) u_complement_adder (
    .a(sk_modulus[26:0]),
    .b(~result_value[26:0]),
    .carry_in(1'b1),
    .sum(alpha_complement)
  );

  for (genvar p = 0; p < 2; p++) begin : g_alpha
    logic alpha_clk;
    logic [26:0] entry_magnitude;
    logic entry_negative;

    sru_clock_gate u_alpha_gate (
      .clk(clk),
      .enable(alpha_write && result_parity == 1'(p)),
      .scan_en(scan_en),
      .gclk(alpha_clk)
    );

    always_ff @(posedge alpha_clk) begin
      entry_magnitude <= alpha_negative ? alpha_complement : result_value[26:0];
      entry_negative <= alpha_negative;
    end

    assign k_magnitude[p] = entry_magnitude;
    assign k_negative[p] = entry_negative;
  end

  // r store
  logic r_write;
  logic [6:0][27:0] r_store [2];

  assign r_write = !stall && result_valid && result_tag.dest == DEST_R;

  for (genvar p = 0; p < 2; p++) begin : g_r_parity
    for (genvar i = 0; i < 7; i++) begin : g_r_entry
      logic r_clk;
      logic [27:0] entry_r;

      sru_clock_gate u_r_gate (
        .clk(clk),
        .enable(r_write && result_parity == 1'(p) && result_index == 3'(i)),
        .scan_en(scan_en),
        .gclk(r_clk)
      );

      always_ff @(posedge r_clk) begin
        entry_r <= result_value;
      end

      assign r_store[p][i] = entry_r;
    end
  end

  // |k| * MB_i, first stage: three groups of nine bits of |k|
  logic issue_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_q <= 1'b0;
    end else if (!stall) begin
      issue_q <= corr_issue;
    end
  end

  logic [26:0] k_selected;
  logic [27:0] mb_selected;
  logic [2:0][36:0] group_sum;
  logic [2:0][36:0] group_carry;

  assign k_selected = k_magnitude[corr_parity];

  // [B]_q is selected one cycle ahead, from the index that the sequencer issues next. The table
  // is only written by a reload, whose writes end more than 20 cycles before the next correction.
  logic mb_select_clk;

  sru_clock_gate u_mb_select_gate (
    .clk(clk),
    .enable(!stall && corr_next_issue),
    .scan_en(scan_en),
    .gclk(mb_select_clk)
  );

  always_ff @(posedge mb_select_clk) begin
    mb_selected <= mb[corr_next_index];
  end

  for (genvar g = 0; g < 3; g++) begin : g_group
    logic [8:0][36:0] rows;

    for (genvar j = 0; j < 9; j++) begin : g_row
      assign rows[j] = 37'(mb_selected & {28{k_selected[9*g+j]}}) << j;
    end

    sru_csa_tree #(
      .ROWS(9),
      .WIDTH(37)
    ) u_tree (
      .rows(rows),
      .sum(group_sum[g]),
      .carry(group_carry[g])
    );
  end

  // groups aligned, one more compressor level
  logic [5:0][54:0] aligned;
  logic [3:0][54:0] partial;

  assign aligned = {
    55'({group_carry[2], 18'd0}),
    55'({group_sum[2], 18'd0}),
    55'({group_carry[1], 9'd0}),
    55'({group_sum[1], 9'd0}),
    55'(group_carry[0]),
    55'(group_sum[0])
  };

  for (genvar h = 0; h < 2; h++) begin : g_partial
    sru_csa #(
      .WIDTH(55)
    ) u_csa (
      .a(aligned[3*h]),
      .b(aligned[3*h+1]),
      .c(aligned[3*h+2]),
      .sum(partial[2*h]),
      .carry(partial[2*h+1])
    );
  end

  logic issue_clk;
  logic [3:0][54:0] partial_q;

  sru_clock_gate u_issue_gate (
    .clk(clk),
    .enable(!stall && corr_issue),
    .scan_en(scan_en),
    .gclk(issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    partial_q <= partial;
  end

  // second stage: final adder
  logic [54:0] product_sum;
  logic [54:0] product_carry;
  logic [54:0] product;

  sru_csa_tree #(
    .ROWS(4),
    .WIDTH(55)
  ) u_product_tree (
    .rows(partial_q),
    .sum(product_sum),
    .carry(product_carry)
  );

  sru_adder #(
    .WIDTH(55)
  ) u_product_adder (
    .a(product_sum),
    .b(product_carry),
    .carry_in(1'b0),
    .sum(product)
  );

  logic product_clk;

  sru_clock_gate u_product_gate (
    .clk(clk),
    .enable(!stall && issue_q),
    .scan_en(scan_en),
    .gclk(product_clk)
  );

  always_ff @(posedge product_clk) begin
    corr_product <= product;
  end

  // correction of r_i, first stage: r_i + p_i when k < 0, r_i - p_i otherwise
  logic correct_take;
  logic correct_valid_q;
  logic correct_clk;
  logic correct_negative;
  logic [27:0] correct_r;
  logic [27:0] correct_modulus;
  logic [28:0] first_sum;
  logic [28:0] first_sum_q;
  logic [28:0] correct_modulus_q;
  logic correct_negative_q;
  logic [2:0] correct_index_q;

  assign correct_take = result_valid && result_tag.dest == DEST_P;

  // The operands of a correction are selected one cycle ahead, from the tag that the reducer's
  // last stage takes next. r and alpha of a coefficient are written in the frame before its
  // corrections and the moduli only by a reload, at least 20 cycles before the first read.
  logic select_clk;

  sru_clock_gate u_select_gate (
    .clk(clk),
    .enable(!stall && next_valid && next_tag.dest == DEST_P),
    .scan_en(scan_en),
    .gclk(select_clk)
  );

  always_ff @(posedge select_clk) begin
    correct_negative <= k_negative[next_tag.parity];
    correct_r <= r_store[next_tag.parity][next_tag.index];
    correct_modulus <= modulus[next_tag.index];
  end

  sru_adder #(
    .WIDTH(29)
  ) u_first_adder (
    .a({1'b0, correct_r}),
    .b(correct_negative ? {1'b0, result_value} : ~{1'b0, result_value}),
    .carry_in(!correct_negative),
    .sum(first_sum)
  );

  sru_clock_gate u_correct_gate (
    .clk(clk),
    .enable(rst || (!stall && correct_take)),
    .scan_en(scan_en),
    .gclk(correct_clk)
  );

  always_ff @(posedge correct_clk) begin
    if (rst)
      correct_index_q <= '0;
    else
      correct_index_q <= result_index;
  end

  always_ff @(posedge correct_clk) begin
    first_sum_q <= first_sum;
    correct_modulus_q <= correct_negative ? ~{1'b0, correct_modulus} : {1'b0, correct_modulus};
    correct_negative_q <= correct_negative;
  end

  // second stage: one correction by q_i, whose sign was applied in the first
  logic [28:0] second_sum;
  logic use_second;

  sru_adder #(
    .WIDTH(29)
  ) u_second_adder (
    .a(first_sum_q),
    .b(correct_modulus_q),
    .carry_in(correct_negative_q),
    .sum(second_sum)
  );

  assign use_second = correct_negative_q ? !second_sum[28] : first_sum_q[28];

  always_ff @(posedge clk) begin
    if (rst) begin
      correct_valid_q <= 1'b0;
      out_valid <= 1'b0;
    end else if (!stall) begin
      correct_valid_q <= correct_take;
      out_valid <= correct_valid_q;
    end
  end

  logic output_clk;

  sru_clock_gate u_output_gate (
    .clk(clk),
    .enable(rst || (!stall && correct_valid_q)),
    .scan_en(scan_en),
    .gclk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (rst)
      out_index <= '0;
    else
      out_index <= correct_index_q;
  end

  always_ff @(posedge output_clk) begin
    out_value <= use_second ? second_sum[27:0] : first_sum_q[27:0];
  end

endmodule
