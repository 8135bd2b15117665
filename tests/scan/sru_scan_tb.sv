`timescale 1ns/1ps

module sru_scan_tb;

  localparam int HALF_PERIOD = 5;
  localparam int MAX_CYCLES = 1 << 16;

  // both clocks from one tester clock, in phase
  logic tester_clk = 1'b1;
  always #(HALF_PERIOD) tester_clk = !tester_clk;

  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  sru dut (
    .core_clk(tester_clk),
    .core_rst_n(1'b1),
    .in_valid(1'b0),
    .in_last(1'b0),
    .in_data('0),
    .in_ready(),
    .out_valid(),
    .out_last(),
    .out_data(),
    .out_ready(1'b0),
    .apb_clk(tester_clk),
    .apb_rst_n(1'b1),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr('0),
    .apb_pwdata('0),
    .apb_pstrb('0),
    .apb_prdata(),
    .apb_pready(),
    .apb_pslverr(),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  logic [15:0] stimulus [MAX_CYCLES];
  string stimulus_file;
  string response_file;
  int cycles;
  int response;

  // Each cycle scan_out is strobed and the next scan_in is driven on the falling edge, so a bit
  // driven in cycle t is seen in cycle t + L on a chain of L flops.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_CYCLES) begin
      $display("usage: +stimulus=FILE +response=FILE +cycles=N (N up to %0d)", MAX_CYCLES);
      $fatal(1);
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $display("cannot write %s", response_file);
      $fatal(1);
    end

    for (int t = 0; t < cycles; t++) begin
      @(negedge tester_clk);
      $fwrite(response, "%b\n", scan_out);
      scan_in = stimulus[t];
    end
    $fclose(response);
    $display("scan shift: %0d cycles", cycles);
    $finish;
  end

endmodule
