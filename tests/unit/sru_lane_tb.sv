module sru_lane_tb;

  localparam int CYCLES = 200000;
  localparam logic [63:0] SUM_MASK = (64'd1 << 60) - 1;

  logic clk = 1'b0;
  logic rst;
  logic stall;
  logic scan_en;
  logic [27:0] operand;
  logic [27:0] constant;
  logic clear;
  logic last;
  logic [59:0] drain_sum;
  logic [59:0] drain_carry;

  sru_lane dut (
    .clk(clk),
    .rst(rst),
    .stall(stall),
    .scan_en(scan_en),
    .operand(operand),
    .constant(constant),
    .clear(clear),
    .last(last),
    .drain_sum(drain_sum),
    .drain_carry(drain_carry)
  );

  always #5 clk = ~clk;

  // reference: products in flight, running sum and drain, all exact modulo 2^60. The datapath
  // registers have no reset, so each value carries a flag that says whether it is defined.
  logic [63:0] product_pipe [3];
  logic [2:0] product_known;
  logic [2:0] clear_pipe;
  logic [2:0] last_pipe;
  logic [63:0] running;
  logic running_known;
  logic [63:0] drained;
  logic drained_known;

  function automatic logic [27:0] random_residue();
    int pick;
    pick = $urandom_range(0, 9);
    if (pick == 0)
      return 28'hfffffff;
    else if (pick == 1)
      return '0;
    else
      return 28'($urandom);
  endfunction

  task automatic model_reset();
    for (int k = 0; k < 3; k++)
      product_pipe[k] = '0;
    product_known = '0;
    clear_pipe = '0;
    last_pipe = '0;
    running = '0;
    running_known = 1'b0;
    drained = '0;
    drained_known = 1'b0;
  endtask

  task automatic model_step();
    logic [63:0] next;
    logic next_known;
    next = ((clear_pipe[2] ? 64'd0 : running) + product_pipe[2]) & SUM_MASK;
    next_known = (clear_pipe[2] || running_known) && product_known[2];
    running = next;
    running_known = next_known;
    if (last_pipe[2]) begin
      drained = next;
      drained_known = next_known;
    end
    product_pipe[2] = product_pipe[1];
    product_pipe[1] = product_pipe[0];
    product_pipe[0] = 64'(operand) * 64'(constant);
    product_known = {product_known[1:0], 1'b1};
    clear_pipe = {clear_pipe[1:0], clear};
    last_pipe = {last_pipe[1:0], last};
  endtask

  int seed;
  int passed;
  int failed;
  int sums;
  int resets;
  int undefined;
  int stalls;
  int remaining;
  bit random_flags;
  logic [63:0] observed;

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    passed = 0;
    failed = 0;
    sums = 0;
    resets = 0;
    undefined = 0;
    stalls = 0;
    remaining = 0;
    random_flags = 1'b0;
    scan_en = 1'b0;
    rst = 1'b1;
    stall = 1'b0;
    operand = '0;
    constant = '0;
    clear = 1'b0;
    last = 1'b0;
    model_reset();
    repeat (3) @(negedge clk);

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);

      // compare the drain with the reference once a sum since the last reset has reached it
      observed = (64'(drain_sum) + 64'(drain_carry)) & SUM_MASK;
      if (!drained_known) begin
        undefined++;
      end else if (observed == drained) begin
        passed++;
      end else begin
        failed++;
        if (failed <= 10)
          $display("cycle %0d: drain %h, expected %h", cycle, observed, drained);
      end

      // next inputs, with garbage on every input while stalled
      rst = ($urandom_range(0, 999) == 0);
      stall = ($urandom_range(0, 4) == 0);
      operand = random_residue();
      constant = random_residue();
      if (stall && !rst) begin
        clear = 1'($urandom);
        last = 1'($urandom);
        stalls++;
      end else if (random_flags) begin
        clear = ($urandom_range(0, 7) == 0);
        last = ($urandom_range(0, 3) == 0);
        if (remaining > 0)
          remaining--;
        else
          random_flags = 1'b0;
      end else if (remaining == 0) begin
        remaining = $urandom_range(1, 8);
        clear = 1'b1;
        last = (remaining == 1);
        remaining--;
        if ($urandom_range(0, 19) == 0) begin
          random_flags = 1'b1;
          remaining = $urandom_range(10, 60);
        end
      end else begin
        clear = 1'b0;
        last = (remaining == 1);
        remaining--;
      end

      if (rst) begin
        model_reset();
        resets++;
      end else if (!stall) begin
        if (last)
          sums++;
        model_step();
      end
    end

    $display("sru_lane: %0d sums, %0d stall cycles, %0d resets, %0d cycles with the drain undefined", sums, stalls,
             resets, undefined);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "sru_lane bench failed");
    $finish;
  end

endmodule
