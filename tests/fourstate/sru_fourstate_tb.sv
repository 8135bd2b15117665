`timescale 1ns / 1ps

module sru_fourstate_tb;

  localparam real CORE_PERIOD = 1.0;
  localparam real APB_PERIOD = 5.0;
  localparam int RESET_APB_CYCLES = 10;
  localparam int SETTLE_EDGES = 4;
  localparam int APB_TIMEOUT = 40;

  localparam int PHASE_RESET = 0;
  localparam int PHASE_IDLE = 1;
  localparam int PHASE_READ = 2;
  localparam int PHASE_WRITE = 3;
  localparam int PHASE_AFTER = 4;
  localparam int PHASES = 5;

  localparam int SIGNAL_IN_READY = 0;
  localparam int SIGNAL_OUT_VALID = 1;
  localparam int SIGNAL_OUT_LAST = 2;
  localparam int SIGNAL_OUT_DATA = 3;
  localparam int SIGNAL_PREADY = 4;
  localparam int SIGNAL_PSLVERR = 5;
  localparam int SIGNAL_PRDATA = 6;
  localparam int SIGNAL_SCAN_OUT = 7;
  localparam int SIGNALS = 8;

  logic core_clk = 1'b0;
  logic core_rst_n;
  logic in_valid = 1'b0;
  logic in_last = 1'b0;
  logic [127:0] in_data = 'x;
  logic in_ready;
  logic out_valid;
  logic out_last;
  logic [127:0] out_data;
  logic out_ready = 1'b1;

  logic apb_clk = 1'b0;
  logic apb_rst_n;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'bx;
  logic [11:0] apb_paddr = 'x;
  logic [31:0] apb_pwdata = 'x;
  logic [3:0] apb_pstrb = 'x;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic scan_en = 1'b0;
  logic [15:0] scan_in = 'x;
  logic [15:0] scan_out;

  sru dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .in_valid(in_valid),
    .in_last(in_last),
    .in_data(in_data),
    .in_ready(in_ready),
    .out_valid(out_valid),
    .out_last(out_last),
    .out_data(out_data),
    .out_ready(out_ready),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  // apb_clk is offset so that its edges never meet those of core_clk
  initial begin
    #(0.3 * CORE_PERIOD);
    forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
  end

  // results
  int passed = 0;
  int failed = 0;
  int phase = PHASE_RESET;
  int bad_cycles [PHASES][SIGNALS];
  int sampled [PHASES][SIGNALS];
  string phase_names [PHASES] = '{"reset", "idle", "ID read", "SELECT write", "after write"};
  string signal_names [SIGNALS] = '{"in_ready", "out_valid", "out_last", "out_data while out_valid",
                                    "apb_pready", "apb_pslverr", "apb_prdata while apb_pready",
                                    "scan_out"};

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  function automatic void sample(input int signal, input bit unknown);
    sampled[phase][signal]++;
    if (unknown) begin
      if (bad_cycles[phase][signal] == 0)
        $display("%0t: %s unknown (%s)", $time, signal_names[signal], phase_names[phase]);
      bad_cycles[phase][signal]++;
    end
  endfunction

  // outputs, sampled in the middle of each cycle once the reset has reached them
  int core_edges = 0;
  int apb_edges = 0;

  always @(posedge core_clk)
    core_edges++;

  always @(posedge apb_clk)
    apb_edges++;

  always @(negedge core_clk) begin
    if (core_edges >= SETTLE_EDGES) begin
      sample(SIGNAL_IN_READY, $isunknown(in_ready));
      sample(SIGNAL_OUT_VALID, $isunknown(out_valid));
      sample(SIGNAL_OUT_LAST, $isunknown(out_last));
      sample(SIGNAL_OUT_DATA, out_valid !== 1'b0 && $isunknown(out_data));
      sample(SIGNAL_SCAN_OUT, $isunknown(scan_out));
    end
  end

  always @(negedge apb_clk) begin
    if (apb_edges >= SETTLE_EDGES) begin
      sample(SIGNAL_PREADY, $isunknown(apb_pready));
      sample(SIGNAL_PSLVERR, $isunknown(apb_pslverr));
      sample(SIGNAL_PRDATA, apb_pready !== 1'b0 && $isunknown(apb_prdata));
    end
  end

  // apb master, address and data unknown outside the access
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error, output bit done);
    done = 1'b0;
    rdata = 'x;
    error = 1'bx;

    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : 'x;
    apb_pstrb = write ? 4'hf : 4'h0;

    @(negedge apb_clk);
    apb_penable = 1'b1;

    for (int cycle = 0; cycle < APB_TIMEOUT && !done; cycle++) begin
      @(posedge apb_clk);
      #0.1;
      if (apb_pready === 1'b1) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        done = 1'b1;
      end
    end

    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'bx;
    apb_paddr = 'x;
    apb_pwdata = 'x;
    apb_pstrb = 'x;
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // sequence
  logic [31:0] rdata;
  logic error;
  bit done;
  bit skip_reset;
  bit ready_seen;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    skip_reset = $test$plusargs("skip_reset");
    if (skip_reset)
      $display("running without a reset");

    core_rst_n = skip_reset;
    apb_rst_n = skip_reset;

    // both pins low from time 0, released apart and off the clock edges
    #(RESET_APB_CYCLES * APB_PERIOD + 0.45);
    core_rst_n = 1'b1;
    #(1.7);
    apb_rst_n = 1'b1;

    phase = PHASE_IDLE;
    wait_core(200);

    phase = PHASE_READ;
    apb_transfer(1'b0, 12'h000, 'x, rdata, error, done);
    check(done, "ID read completes");
    check(error === 1'b0, "ID read without PSLVERR");
    check(rdata === sru_pkg::ID_VALUE, $sformatf("ID reads %h", rdata));
    wait_core(20);

    // bank 0, set 0, nq 2, na 3
    phase = PHASE_WRITE;
    apb_transfer(1'b1, 12'h004, 32'h0000_0320, rdata, error, done);
    check(done, "SELECT write completes");
    check(error === 1'b0, "SELECT write without PSLVERR");

    phase = PHASE_AFTER;
    ready_seen = 1'b0;
    for (int cycle = 0; cycle < 100; cycle++) begin
      @(negedge core_clk);
      if (in_ready === 1'b1)
        ready_seen = 1'b1;
    end
    check(ready_seen, "in_ready rises after the SELECT write");

    // unknown control outputs, per phase and output
    for (int p = 0; p < PHASES; p++) begin
      for (int s = 0; s < SIGNALS; s++) begin
        if (bad_cycles[p][s] != 0)
          $display("%s: %s unknown in %0d of %0d cycles", phase_names[p], signal_names[s],
                   bad_cycles[p][s], sampled[p][s]);
        check(sampled[p][s] > 0 && bad_cycles[p][s] == 0,
              $sformatf("%s known in %s", signal_names[s], phase_names[p]));
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "four-state check failed");
    $finish;
  end

endmodule
