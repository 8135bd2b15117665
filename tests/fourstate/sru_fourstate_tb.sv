`timescale 1ns / 1ps

module sru_fourstate_tb;

  `include "cases.svh"

  localparam real CORE_PERIOD = 1.0;
  localparam real APB_PERIOD = 5.0;
  localparam int RESET_APB_CYCLES = 10;
  localparam int SETTLE_EDGES = 4;
  localparam int APB_TIMEOUT = 40;
  // a tile takes 64 frames, so the waits scale with the frame length
  localparam int READY_TIMEOUT = 192 * sru_pkg::FRAME_CYCLES;
  localparam int STALL_POLLS = 60;
  localparam int DRAIN_TIMEOUT = 480 * sru_pkg::FRAME_CYCLES;

  localparam int LANES = sru_pkg::LANES;
  localparam int SET_WORDS = sru_pkg::SET_WORDS;
  localparam int TILE_IN = 16 * (SET_MID_NQ + SET_MID_NA);
  localparam int TILE_OUT = 16 * SET_MID_NQ;
  localparam int TILES = 3;
  localparam logic [31:0] TILE_SELECT = {20'd0, 4'(SET_MID_NA), 1'b0, 3'(SET_MID_NQ), 4'd0};
  localparam logic [31:0] SELECT_VALID = 32'h8000_0000;
  localparam logic [31:0] STATUS_STALL = 32'h0000_0080;
  localparam logic [31:0] STATUS_IDLE = 32'h0000_0002;

  localparam int PHASE_RESET = 0;
  localparam int PHASE_IDLE = 1;
  localparam int PHASE_READ = 2;
  localparam int PHASE_LOAD = 3;
  localparam int PHASE_TRAFFIC = 4;
  localparam int PHASE_AFTER = 5;
  localparam int PHASES = 6;

  localparam int SIGNAL_IN_READY = 0;
  localparam int SIGNAL_OUT_VALID = 1;
  localparam int SIGNAL_OUT_LAST = 2;
  localparam int SIGNAL_OUT_DATA = 3;
  localparam int SIGNAL_PREADY = 4;
  localparam int SIGNAL_PSLVERR = 5;
  localparam int SIGNAL_PRDATA = 6;
  localparam int SIGNAL_SCAN_OUT = 7;
  localparam int SIGNALS = 8;

  localparam int KIND_GATE = 0;
  localparam int KIND_SRAM_CE = 1;
  localparam int KIND_SRAM_WE = 2;
  localparam int KIND_SRAM_ADDR = 3;
  localparam int KIND_REGISTER = 4;
  localparam int KINDS = 5;

  // register table
  localparam int REGISTERS = 9;
  localparam logic [11:0] SELECT = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] BANK_CMD = 12'h010;
  localparam logic [11:0] BANK_DATA = 12'h020;

  logic [11:0] register_address [REGISTERS] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010,
                                                12'h020, 12'h024, 12'h028, 12'h02C};
  string register_names [REGISTERS] = '{"ID", "SELECT", "STATUS", "ERROR", "BANK_CMD",
                                        "BANK_DATA0", "BANK_DATA1", "BANK_DATA2", "BANK_DATA3"};

  logic core_clk = 1'b0;
  logic core_rst_n;
  logic in_valid = 1'b0;
  logic in_last = 1'bx;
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

  // vectors: the middle set, whose unused outputs leave stores and table entries unloaded,
  // and its two random tiles, the first of them sent again as the third
  logic [127:0] image [SET_WORDS];
  logic [127:0] stream_in [STREAM_MID_RAND_IN_BEATS];
  logic [127:0] stream_out [STREAM_MID_RAND_OUT_BEATS];

  initial begin
    $readmemh($sformatf("tests/cases/mid_l%0d.cbank.hex", LANES), image);
    $readmemh("tests/cases/mid_rand.in.hex", stream_in);
    $readmemh("tests/cases/mid_rand.out.hex", stream_out);
  end

  // results
  int passed = 0;
  int failed = 0;
  int phase = PHASE_RESET;
  int bad_cycles [PHASES][SIGNALS];
  int sampled [PHASES][SIGNALS];
  string phase_names [PHASES] = '{"reset", "idle", "register reads", "bank load", "traffic", "after traffic"};
  string signal_names [SIGNALS] = '{"in_ready", "out_valid", "out_last", "out_data while out_valid",
                                    "apb_pready", "apb_pslverr", "apb_prdata while apb_pready",
                                    "scan_out"};
  string kind_names [KINDS] = '{"clock-gate enable", "SRAM chip enable", "SRAM write enable",
                                "SRAM address while enabled", "control register"};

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
  bit probes_on = 1'b0;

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
    probes_on = core_edges >= SETTLE_EDGES && apb_edges >= SETTLE_EDGES;
  end

  always @(negedge apb_clk) begin
    if (apb_edges >= SETTLE_EDGES) begin
      sample(SIGNAL_PREADY, $isunknown(apb_pready));
      sample(SIGNAL_PSLVERR, $isunknown(apb_pslverr));
      sample(SIGNAL_PRDATA, apb_pready !== 1'b0 && $isunknown(apb_prdata));
    end
  end

  // internal probes: every clock gate and SRAM of the design and the listed registers
  `include "probes.svh"

  int probe_sampled [PROBES];
  int probe_bad [PROBES];

  function automatic void sample_probe(input int index, input bit unknown);
    probe_sampled[index]++;
    if (unknown) begin
      if (probe_bad[index] == 0)
        $display("%0t: %s unknown (%s)", $time, probe_names[index], phase_names[phase]);
      probe_bad[index]++;
    end
  endfunction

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

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, output bit ok);
    logic [31:0] rdata;
    logic error;
    bit done;
    apb_transfer(1'b1, address, wdata, rdata, error, done);
    ok = done && error === 1'b0;
  endtask

  // every register of the table, read data and error known and as expected
  logic [31:0] expected [REGISTERS];

  task automatic read_registers(input string when);
    logic [31:0] rdata;
    logic error;
    bit done;
    for (int r = 0; r < REGISTERS; r++) begin
      apb_transfer(1'b0, register_address[r], 'x, rdata, error, done);
      check(done, $sformatf("%s read completes %s", register_names[r], when));
      check(!$isunknown(error), $sformatf("%s read PSLVERR known %s", register_names[r], when));
      check(!$isunknown(rdata), $sformatf("%s read data known %s (%h)", register_names[r], when, rdata));
      check(error === 1'b0 && rdata === expected[r],
            $sformatf("%s reads %h with PSLVERR %b %s, expected %h", register_names[r], rdata, error, when,
                      expected[r]));
    end
  endtask

  // bank 0, set 0, a BANK_DATA word written only when it changes
  logic [31:0] bank_data [4] = '{'0, '0, '0, '0};
  logic [31:0] last_command = '0;

  task automatic load_bank(output bit ok);
    ok = 1'b1;
    for (int word = 0; word < SET_WORDS && ok; word++) begin
      for (int part = 0; part < 4 && ok; part++) begin
        if (image[word][32 * part +: 32] !== bank_data[part]) begin
          bank_data[part] = image[word][32 * part +: 32];
          apb_write(BANK_DATA + 12'(4 * part), bank_data[part], ok);
        end
      end
      last_command = 32'h0001_0000 | 32'(word);
      if (ok)
        apb_write(BANK_CMD, last_command, ok);
      if (!ok)
        $display("%0t: bank load stopped at word %0d", $time, word);
    end
  endtask

  // input stream, a beat on every cycle that in_ready allows
  task automatic send_tile(input int tile, output bit ok);
    int beat = 0;
    int waited = 0;
    ok = 1'b1;
    while (beat < TILE_IN && ok) begin
      @(negedge core_clk);
      in_valid = 1'b1;
      in_data = stream_in[(tile % STREAM_MID_RAND_TILES) * TILE_IN + beat];
      in_last = beat == TILE_IN - 1;
      @(posedge core_clk);
      waited++;
      if (in_ready === 1'b1) begin
        beat++;
        waited = 0;
      end else if (waited > READY_TIMEOUT) begin
        $display("%0t: in_ready low for %0d cycles at beat %0d of tile %0d", $time, waited, beat, tile);
        ok = 1'b0;
      end
    end
    @(negedge core_clk);
    in_valid = 1'b0;
    in_data = 'x;
    in_last = 1'bx;
  endtask

  // output stream against the model's vectors
  int out_beats = 0;
  int mismatches = 0;

  always @(posedge core_clk) begin
    if (out_valid === 1'b1) begin
      if (out_beats >= TILES * TILE_OUT
          || out_data !== stream_out[(out_beats / TILE_OUT % STREAM_MID_RAND_TILES) * TILE_OUT + out_beats % TILE_OUT]
          || out_last !== (out_beats % TILE_OUT == TILE_OUT - 1)) begin
        if (mismatches == 0)
          $display("%0t: output beat %0d is %h last %b", $time, out_beats, out_data, out_last);
        mismatches++;
      end
      out_beats++;
    end
  end

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // sequence
  logic [31:0] rdata;
  logic error;
  bit done;
  bit ok;
  bit skip_reset;
  bit ready_seen;
  bit stall_seen;
  int sent;
  int count [KINDS];
  int unknown [KINDS];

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
    expected[0] = sru_pkg::ID_VALUE;
    for (int r = 1; r < REGISTERS; r++)
      expected[r] = '0;
    read_registers("after reset");
    wait_core(20);

    phase = PHASE_LOAD;
    load_bank(ok);
    check(ok, "bank 0 set 0 loaded without PSLVERR");

    // the output stays stopped until the third tile stalls the pipeline
    phase = PHASE_TRAFFIC;
    out_ready = 1'b0;
    apb_write(SELECT, TILE_SELECT, ok);
    check(ok, "SELECT write completes without PSLVERR");

    ready_seen = 1'b0;
    for (int cycle = 0; cycle < 100; cycle++) begin
      @(negedge core_clk);
      if (in_ready === 1'b1)
        ready_seen = 1'b1;
    end
    check(ready_seen, "in_ready rises after the SELECT write");

    sent = 0;
    ok = ready_seen;
    while (sent < TILES && ok) begin
      send_tile(sent, ok);
      if (ok)
        sent++;
    end
    check(sent == TILES, $sformatf("%0d of %0d tiles accepted", sent, TILES));

    stall_seen = 1'b0;
    for (int poll = 0; poll < STALL_POLLS && !stall_seen && sent == TILES; poll++) begin
      wait_core(200);
      apb_transfer(1'b0, STATUS, 'x, rdata, error, done);
      stall_seen = done && error === 1'b0 && (rdata & STATUS_STALL) != 0;
    end
    check(stall_seen, "STATUS.STALL set with both output buffers full");
    wait_core(100);

    @(negedge core_clk);
    out_ready = 1'b1;
    for (int cycle = 0; cycle < DRAIN_TIMEOUT && out_beats < sent * TILE_OUT; cycle++)
      @(posedge core_clk);
    wait_core(200);
    check(out_beats == TILES * TILE_OUT, $sformatf("%0d of %0d output beats", out_beats, TILES * TILE_OUT));
    check(mismatches == 0, $sformatf("output beats match the vectors (%0d differ)", mismatches));

    phase = PHASE_AFTER;
    expected[1] = SELECT_VALID | TILE_SELECT;
    expected[2] = STATUS_IDLE;
    expected[4] = last_command;
    for (int part = 0; part < 4; part++)
      expected[5 + part] = bank_data[part];
    read_registers("after traffic");
    wait_core(20);

    // unknown outputs, per phase and output
    for (int p = 0; p < PHASES; p++) begin
      for (int s = 0; s < SIGNALS; s++) begin
        if (bad_cycles[p][s] != 0)
          $display("%s: %s unknown in %0d of %0d cycles", phase_names[p], signal_names[s],
                   bad_cycles[p][s], sampled[p][s]);
        check(sampled[p][s] > 0 && bad_cycles[p][s] == 0,
              $sformatf("%s known in %s", signal_names[s], phase_names[p]));
      end
    end

    // unknown internal signals, per probe, counted by kind
    for (int i = 0; i < PROBES; i++) begin
      count[probe_kinds[i]]++;
      if (probe_bad[i] != 0) begin
        unknown[probe_kinds[i]]++;
        $display("%s unknown at %0d of %0d edges", probe_names[i], probe_bad[i], probe_sampled[i]);
      end
      check(probe_sampled[i] > 0 && probe_bad[i] == 0, $sformatf("%s known", probe_names[i]));
    end
    for (int k = 0; k < KINDS; k++)
      $display("%s: %0d signals, %0d unknown", kind_names[k], count[k], unknown[k]);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "four-state check failed");
    $finish;
  end

endmodule
