// The bench changes the moduli between edges rather than by a table write, so no modulus write is
// given and their early reads are checked by value alone. Its random stream writes r, alpha and
// [B]_q as close as one edge before their early reads, so the distance limit is one cycle.
bind sru_sk_correct_tb sru_early_select_check #(
  .MIN_DISTANCE(1)
) u_early_select_check (
  .clk(clk),
  .stall(stall),
  .corr_next_issue(corr_next_issue),
  .corr_next_index(corr_next_index),
  .corr_issue(corr_issue),
  .corr_index(corr_index),
  .mb(dut.mb),
  .mb_selected(dut.mb_selected),
  .mb_we(mb_we),
  .mb_word(mb_word),
  .next_valid(next_valid),
  .next_tag(next_tag),
  .result_valid(result_valid),
  .result_tag(result_tag),
  .k_negative(dut.k_negative),
  .r_store(dut.r_store),
  .modulus(modulus),
  .correct_negative(dut.correct_negative),
  .correct_r(dut.correct_r),
  .correct_modulus(dut.correct_modulus),
  .alpha_write(dut.alpha_write),
  .r_write(dut.r_write),
  .table_we(1'b0),
  .table_word(3'd0)
);
