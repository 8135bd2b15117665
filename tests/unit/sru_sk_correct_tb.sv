module sru_sk_correct_tb;
  import sru_pkg::*;

  localparam int CYCLES = 100000;

  logic clk = 1'b0;
  logic rst;
  logic stall;
  logic scan_en;
  logic [14:0][27:0] modulus;
  logic [3:0] na;
  logic mb_we;
  logic mb_word;
  logic [127:0] mb_data;
  logic result_valid;
  tag_t result_tag;
  logic [27:0] result_value;
  logic next_valid;
  tag_t next_tag;
  logic [27:0] next_value;
  logic corr_issue;
  logic [2:0] corr_index;
  logic corr_parity;
  logic corr_next_issue;
  logic [2:0] corr_next_index;
  logic corr_next_parity;
  logic [54:0] corr_product;
  logic out_valid;
  logic [2:0] out_index;
  logic [27:0] out_value;

  sru_sk_correct dut (
    .clk(clk),
    .rst(rst),
    .stall(stall),
    .scan_en(scan_en),
    .modulus(modulus),
    .na(na),
    .mb_we(mb_we),
    .mb_word(mb_word),
    .mb_data(mb_data),
    .result_valid(result_valid),
    .result_tag(result_tag),
    .result_value(result_value),
    .next_valid(next_valid),
    .next_tag(next_tag),
    .corr_issue(corr_issue),
    .corr_parity(corr_parity),
    .corr_next_issue(corr_next_issue),
    .corr_next_index(corr_next_index),
    .corr_product(corr_product),
    .out_valid(out_valid),
    .out_index(out_index),
    .out_value(out_value)
  );

  always #5 clk = ~clk;

  // reference stores and pipeline. The stores and the product have no reset, so each value
  // carries a flag that says whether it has been written since the last reset.
  logic [27:0] mb_model [7];
  logic mb_known [7];
  logic [27:0] r_model [2][7];
  logic r_current [2][7];
  logic r_known [2][7];
  logic [26:0] magnitude_model [2];
  logic negative_model [2];
  logic alpha_known [2];
  logic issue_pending;
  logic [54:0] issue_product;
  logic issue_known;
  logic [54:0] product_model;
  logic product_known;
  logic expected_valid [3];
  logic [2:0] expected_index [3];
  logic [27:0] expected_value [3];
  logic expected_known [3];

  task automatic model_reset();
    for (int i = 0; i < 7; i++) begin
      mb_model[i] = '0;
      mb_known[i] = 1'b0;
      r_model[0][i] = '0;
      r_model[1][i] = '0;
      r_current[0][i] = 1'b1;
      r_current[1][i] = 1'b1;
      r_known[0][i] = 1'b0;
      r_known[1][i] = 1'b0;
    end
    for (int p = 0; p < 2; p++) begin
      magnitude_model[p] = '0;
      negative_model[p] = 1'b0;
      alpha_known[p] = 1'b0;
    end
    issue_pending = 1'b0;
    issue_product = '0;
    issue_known = 1'b0;
    product_model = '0;
    product_known = 1'b0;
    for (int k = 0; k < 3; k++) begin
      expected_valid[k] = 1'b0;
      expected_index[k] = '0;
      expected_value[k] = '0;
      expected_known[k] = 1'b0;
    end
  endtask

  function automatic logic [27:0] below(logic [27:0] limit);
    int pick;
    pick = $urandom_range(0, 7);
    if (pick == 0)
      return '0;
    else if (pick == 1)
      return limit - 1;
    else
      return 28'($urandom % 32'(limit));
  endfunction

  task automatic new_parameters();
    for (int e = 0; e < 15; e++)
      modulus[e] = {1'b1, 26'($urandom), 1'b1};
    na = 4'($urandom_range(2, 8));
    for (int i = 0; i < 7; i++) begin
      r_current[0][i] = 1'b0;
      r_current[1][i] = 1'b0;
    end
  endtask

  int seed;
  bit early_write;
  int passed;
  int failed;
  int outputs;
  int products;
  int resets;
  int negatives;
  int mb_pending;
  int settle;
  logic [27:0] sk_modulus;
  logic [27:0] half;
  logic [27:0] q;
  logic [27:0] r;
  logic [63:0] corrected;

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // +early_write breaks the schedule's rule below, so that entries are written at the edge of
    // their early read
    early_write = $test$plusargs("early_write");
    passed = 0;
    failed = 0;
    outputs = 0;
    products = 0;
    resets = 0;
    negatives = 0;
    mb_pending = 2;
    settle = 0;
    scan_en = 1'b0;
    rst = 1'b1;
    stall = 1'b0;
    new_parameters();
    mb_we = 1'b0;
    mb_word = 1'b0;
    mb_data = '0;
    result_valid = 1'b0;
    result_tag = '0;
    result_value = '0;
    next_valid = 1'b0;
    next_tag = '0;
    next_value = '0;
    corr_issue = 1'b0;
    corr_index = '0;
    corr_parity = 1'b0;
    corr_next_issue = 1'b0;
    corr_next_index = '0;
    corr_next_parity = 1'b0;
    model_reset();
    repeat (3) @(negedge clk);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);

      // The reducer's last stage and the sequencer's correction stage take the edge just passed
      // here, half a cycle late, so that they never race the DUT's gated clocks.
      if (rst) begin
        result_valid = 1'b0;
        result_tag = '0;
        result_value = 28'($urandom);
        corr_issue = 1'b0;
        corr_index = '0;
        corr_parity = 1'b0;
      end else if (!stall) begin
        result_valid = next_valid;
        if (next_valid) begin
          result_tag = next_tag;
          result_value = next_value;
        end
        corr_issue = corr_next_issue;
        corr_index = corr_next_index;
        corr_parity = corr_next_parity;
      end

      // compare outputs with the reference, values only where they are defined
      if ((!product_known || corr_product == product_model) && out_valid == expected_valid[2]
          && (!out_valid || (out_index == expected_index[2]
                             && (!expected_known[2] || out_value == expected_value[2])))) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10)
          $display("cycle %0d: product %h valid %b index %0d value %h, expected %h %b %0d %h", cycle, corr_product,
                   out_valid, out_index, out_value, product_model, expected_valid[2], expected_index[2],
                   expected_value[2]);
      end

      // a new parameter set now and then, while nothing is in flight
      if ($urandom_range(0, 1999) == 0 && !expected_valid[1]
          && !(result_valid && result_tag.dest inside {DEST_R, DEST_ALPHA, DEST_P})) begin
        new_parameters();
        mb_pending = 2;
        settle = 2;
      end
      sk_modulus = modulus[na+6];
      half = sk_modulus >> 1;

      // next inputs, with garbage on every control while stalled
      rst = ($urandom_range(0, 1999) == 0);
      stall = ($urandom_range(0, 4) == 0);
      mb_we = 1'b0;
      mb_word = 1'($urandom);
      mb_data = {$urandom, $urandom, $urandom, $urandom};
      next_valid = ($urandom_range(0, 3) != 0);
      next_tag.dest = dest_t'($urandom_range(0, 6));
      next_tag.index = 3'($urandom_range(0, 6));
      next_tag.parity = 1'($urandom);
      next_value = 28'($urandom);
      corr_next_issue = ($urandom_range(0, 2) == 0);
      corr_next_index = 3'($urandom_range(0, 6));
      corr_next_parity = 1'($urandom);

      if (stall) begin
        mb_we = 1'($urandom);
        next_tag.dest = dest_t'($urandom);
        next_tag.index = 3'($urandom);
        corr_next_index = 3'($urandom);
      end else if (mb_pending > 0) begin
        mb_we = 1'b1;
        mb_word = 1'(2 - mb_pending);
        for (int e = 0; e < 4; e++) begin
          if (4 * int'(mb_word) + e < 7)
            mb_data[32*e+:28] = below(modulus[4*mb_word+e]);
        end

        // [B]_q is selected at the edge before its issue, so no select goes with a reload word
        if (!early_write)
          corr_next_issue = 1'b0;
      end

      // results in range for their destination, often at the centering boundary. An r entry older
      // than the parameter set is rewritten before it is corrected, and alpha waits two cycles after
      // a reset or a new set, as the copy of m_sk does.
      if (next_tag.dest == DEST_P && !r_current[next_tag.parity][next_tag.index])
        next_tag.dest = DEST_R;
      if (next_tag.dest == DEST_ALPHA && settle > 0)
        next_tag.dest = DEST_NONE;

      // r and alpha are never selected for a correction at the edge that writes them
      if (!early_write && !stall && next_valid && next_tag.dest == DEST_P && result_valid
          && result_tag.parity == next_tag.parity
          && (result_tag.dest == DEST_ALPHA || (result_tag.dest == DEST_R && result_tag.index == next_tag.index)))
        next_tag.dest = DEST_R;

      if (next_tag.dest == DEST_ALPHA) begin
        case ($urandom_range(0, 5))
          0: next_value = half;
          1: next_value = half + 1;
          default: next_value = below(sk_modulus);
        endcase
      end else if (next_tag.dest == DEST_R || next_tag.dest == DEST_P) begin
        next_value = below(modulus[next_tag.index]);
        if (next_tag.dest == DEST_P && $urandom_range(0, 7) == 0)
          next_value = r_model[next_tag.parity][next_tag.index];
      end

      if (rst) begin
        model_reset();
        mb_pending = 2;
        settle = 2;
        resets++;
      end else if (!stall) begin
        if (settle > 0)
          settle--;

        // outputs of this edge, from the stores before its writes
        expected_valid[2] = expected_valid[1];
        expected_index[2] = expected_index[1];
        expected_value[2] = expected_value[1];
        expected_known[2] = expected_known[1];
        if (issue_pending) begin
          product_model = issue_product;
          product_known = issue_known;
          products++;
        end
        issue_pending = corr_issue;
        if (corr_issue) begin
          issue_product = 55'(64'(magnitude_model[corr_parity]) * 64'(mb_model[corr_index]));
          issue_known = alpha_known[corr_parity] && mb_known[corr_index];
        end
        expected_valid[1] = result_valid && result_tag.dest == DEST_P;
        if (expected_valid[1]) begin
          expected_known[1] = r_known[result_tag.parity][result_tag.index] && alpha_known[result_tag.parity];
          q = modulus[result_tag.index];
          r = r_model[result_tag.parity][result_tag.index];
          if (negative_model[result_tag.parity])
            corrected = (64'(r) + 64'(result_value)) % 64'(q);
          else
            corrected = (64'(r) + 64'(q) - 64'(result_value)) % 64'(q);
          expected_index[1] = result_tag.index;
          expected_value[1] = 28'(corrected);
          outputs++;
        end

        // store writes
        if (mb_we) begin
          for (int e = 0; e < 4; e++) begin
            if (4 * int'(mb_word) + e < 7) begin
              mb_model[4*mb_word+e] = mb_data[32*e+:28];
              mb_known[4*mb_word+e] = 1'b1;
            end
          end
          mb_pending--;
        end
        if (result_valid && result_tag.dest == DEST_R) begin
          r_model[result_tag.parity][result_tag.index] = result_value;
          r_current[result_tag.parity][result_tag.index] = 1'b1;
          r_known[result_tag.parity][result_tag.index] = 1'b1;
        end
        if (result_valid && result_tag.dest == DEST_ALPHA) begin
          negative_model[result_tag.parity] = result_value > half;
          alpha_known[result_tag.parity] = 1'b1;
          magnitude_model[result_tag.parity] = 27'(result_value > half ? sk_modulus - result_value : result_value);
          if (result_value > half)
            negatives++;
        end
      end
    end

    $display("sru_sk_correct: %0d outputs, %0d products, %0d negative alpha writes, %0d resets", outputs, products,
             negatives, resets);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "sru_sk_correct bench failed");
    $finish;
  end

endmodule
