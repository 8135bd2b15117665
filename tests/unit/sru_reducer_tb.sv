module sru_reducer_tb;
  import sru_pkg::*;

  localparam int CYCLES = 100000;
  localparam logic [63:0] SUM_MASK = (64'd1 << 60) - 1;

  logic clk = 1'b0;
  logic rst;
  logic stall;
  logic scan_en;
  logic [LANES-1:0][59:0] lane_sum;
  logic [LANES-1:0][59:0] lane_carry;
  logic [54:0] corr_product;
  logic in_valid;
  logic [2:0] in_select;
  logic [3:0] in_entry;
  tag_t in_tag;
  logic table_we;
  logic [2:0] table_word;
  logic [127:0] table_data;
  logic [14:0][27:0] modulus;
  logic out_valid;
  logic [27:0] out_value;
  tag_t out_tag;
  logic next_valid;
  tag_t next_tag;

  sru_reducer dut (
    .clk(clk),
    .rst(rst),
    .stall(stall),
    .scan_en(scan_en),
    .lane_sum(lane_sum),
    .lane_carry(lane_carry),
    .corr_product(corr_product),
    .in_valid(in_valid),
    .in_select(in_select),
    .in_entry(in_entry),
    .in_tag(in_tag),
    .table_we(table_we),
    .table_word(table_word),
    .table_data(table_data),
    .modulus(modulus),
    .out_valid(out_valid),
    .out_value(out_value),
    .out_tag(out_tag),
    .next_valid(next_valid),
    .next_tag(next_tag)
  );

  always #5 clk = ~clk;

  // reference table and pipeline. The table has no reset, so an entry is compared only once it
  // has been written since the last reset, and a zero modulus marks it as not written.
  logic [27:0] table_modulus [15];
  logic [31:0] table_inverse [15];
  logic table_known [15];
  logic [27:0] next_modulus [15];
  logic expected_valid [8];
  logic [27:0] expected_value [8];
  tag_t expected_tag [8];

  // T * 2^-32 mod m by halving, independent of the Montgomery datapath
  function automatic logic [27:0] reference_redc(logic [63:0] total, logic [27:0] m);
    logic [63:0] x;
    x = total % 64'(m);
    for (int k = 0; k < 32; k++)
      x = x[0] ? (x + 64'(m)) >> 1 : x >> 1;
    return 28'(x);
  endfunction

  function automatic logic [31:0] negative_inverse(logic [27:0] m);
    logic [31:0] inverse;
    inverse = 32'(m);
    for (int k = 0; k < 5; k++)
      inverse = inverse * (32'd2 - 32'(m) * inverse);
    return -inverse;
  endfunction

  function automatic logic [27:0] random_modulus();
    return {1'b1, 26'($urandom), 1'b1};
  endfunction

  function automatic logic [63:0] random_total(logic [27:0] m, bit correction);
    logic [63:0] limit;
    logic [63:0] value;
    int pick;
    limit = correction ? (64'd1 << 55) : (64'(m) << 32);
    value = {32'($urandom), 32'($urandom)} % limit;
    pick = $urandom_range(0, 15);
    case (pick)
      0: value = '0;
      1: value = limit - 1;
      2: value = value & ~64'hffffffff;
      3: value = value | 64'hffffffff;
      4: value = 64'($urandom_range(1, 1000));
      5: value = limit - 64'($urandom_range(1, 1000));
      default: ;
    endcase
    if (value >= limit)
      value = limit - 1;
    return value;
  endfunction

  function automatic bit pipeline_busy();
    for (int k = 1; k < 8; k++)
      if (expected_valid[k])
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic model_reset();
    for (int e = 0; e < 15; e++) begin
      table_modulus[e] = '0;
      table_inverse[e] = '0;
      table_known[e] = 1'b0;
    end
    for (int k = 0; k < 8; k++) begin
      expected_valid[k] = 1'b0;
      expected_value[k] = '0;
      expected_tag[k] = '0;
    end
  endtask

  int seed;
  int passed;
  int failed;
  int results;
  int resets;
  int loads;
  int load_word;
  int next_checks;
  logic taken_edge;
  logic taken_valid;
  tag_t taken_tag;
  logic [63:0] total;
  logic [63:0] split;
  logic [27:0] reference;

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    passed = 0;
    failed = 0;
    results = 0;
    resets = 0;
    loads = 0;
    load_word = 0;
    next_checks = 0;
    taken_edge = 1'b0;
    taken_valid = 1'b0;
    taken_tag = '0;
    scan_en = 1'b0;
    rst = 1'b1;
    stall = 1'b0;
    lane_sum = '0;
    lane_carry = '0;
    corr_product = '0;
    in_valid = 1'b0;
    in_select = '0;
    in_entry = '0;
    in_tag = '0;
    table_we = 1'b0;
    table_word = '0;
    table_data = '0;
    model_reset();
    repeat (3) @(negedge clk);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);

      // compare outputs and the table with the reference
      if (out_valid == expected_valid[7]
          && (!out_valid || (out_value == expected_value[7] && out_tag == expected_tag[7]))) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10)
          $display("cycle %0d: valid %b value %h tag %h, expected %b %h %h", cycle, out_valid, out_value, out_tag,
                   expected_valid[7], expected_value[7], expected_tag[7]);
      end
      for (int e = 0; e < 15; e++) begin
        if (table_known[e] && modulus[e] != table_modulus[e]) begin
          failed++;
          if (failed <= 10)
            $display("cycle %0d: modulus %0d is %h, expected %h", cycle, e, modulus[e], table_modulus[e]);
        end
      end

      // last stage against the valid and tag that it was offered at the edge just taken
      if (taken_edge) begin
        if (out_valid == taken_valid && (!taken_valid || out_tag == taken_tag)) begin
          passed++;
        end else begin
          failed++;
          if (failed <= 10)
            $display("cycle %0d: valid %b tag %h, next stage offered %b %h", cycle, out_valid, out_tag, taken_valid,
                     taken_tag);
        end
        next_checks++;
      end

      // next inputs: a table load of eight words after reset and now and then, with the pipeline empty
      rst = ($urandom_range(0, 1999) == 0);
      stall = ($urandom_range(0, 4) == 0);
      if (load_word == 0 && (cycle == 0 || $urandom_range(0, 4999) == 0)) begin
        load_word = 8;
        for (int e = 0; e < 15; e++)
          next_modulus[e] = random_modulus();
      end
      for (int l = 0; l < LANES; l++) begin
        lane_sum[l] = {28'($urandom), 32'($urandom)};
        lane_carry[l] = {28'($urandom), 32'($urandom)};
      end
      corr_product = {23'($urandom), 32'($urandom)};
      in_select = 3'($urandom_range(0, LANES));
      in_entry = 4'($urandom_range(0, 14));
      in_tag = tag_t'($urandom);
      table_we = 1'b0;
      table_word = 3'($urandom);
      table_data = {$urandom, $urandom, $urandom, $urandom};
      in_valid = 1'b0;

      if (stall) begin
        in_valid = 1'($urandom);
        table_we = 1'($urandom);
      end else if (load_word > 0 && !pipeline_busy()) begin
        table_we = 1'b1;
        table_word = 3'(8 - load_word);
        for (int h = 0; h < 2; h++) begin
          if (2 * int'(table_word) + h < 15) begin
            table_data[64*h+:28] = next_modulus[2*table_word+h];
            table_data[64*h+32+:32] = negative_inverse(next_modulus[2*table_word+h]);
          end
        end
      end else if (load_word == 0) begin
        in_valid = ($urandom_range(0, 9) < 7);
      end

      // a drain: T split at random into two rows that add up modulo 2^60
      if (table_modulus[in_entry] == '0)
        in_valid = 1'b0;
      total = random_total(table_modulus[in_entry] | 28'h8000001, in_select >= 3'(LANES));
      if (in_select >= 3'(LANES)) begin
        corr_product = 55'(total);
      end else begin
        split = {4'd0, 28'($urandom), 32'($urandom)};
        if ($urandom_range(0, 3) == 0)
          split = total;
        lane_sum[in_select] = 60'(split);
        lane_carry[in_select] = 60'((total - split) & SUM_MASK);
      end
      reference = reference_redc(total, table_modulus[in_entry] | 28'h8000001);

      taken_edge = !rst && !stall;
      taken_valid = next_valid;
      taken_tag = next_tag;

      if (rst) begin
        model_reset();
        load_word = 8;
        for (int e = 0; e < 15; e++)
          next_modulus[e] = random_modulus();
        resets++;
      end else if (!stall) begin
        for (int k = 7; k > 0; k--) begin
          expected_valid[k] = expected_valid[k-1];
          expected_value[k] = expected_value[k-1];
          expected_tag[k] = expected_tag[k-1];
        end
        expected_valid[1] = in_valid;
        expected_value[1] = reference;
        expected_tag[1] = in_tag;
        if (in_valid)
          results++;
        if (table_we) begin
          for (int h = 0; h < 2; h++) begin
            if (2 * int'(table_word) + h < 15) begin
              table_modulus[2*table_word+h] = next_modulus[2*table_word+h];
              table_inverse[2*table_word+h] = negative_inverse(next_modulus[2*table_word+h]);
              table_known[2*table_word+h] = 1'b1;
            end
          end
          load_word--;
          if (load_word == 0)
            loads++;
        end
      end
    end

    $display("sru_reducer: %0d reductions, %0d table loads, %0d resets, %0d next-stage checks", results, loads, resets,
             next_checks);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "sru_reducer bench failed");
    $finish;
  end

endmodule
