`timescale 1ps/1ps

module sru_error_tb;

  localparam int APB_HALF = 2500;
  localparam int CORE_HALF = 500;
  localparam int DRIVE_DELAY = 100;
  localparam int RESET_LENGTH = 40000;
  localparam int SETTLE_CYCLES = 12;
  localparam int SWEEP_FIRST = 0;
  localparam int SWEEP_LAST = 8;
  localparam int SWEEP_ROUNDS = 2;

  localparam logic [11:0] ADDR_SELECT = 12'h004;
  localparam logic [11:0] ADDR_ERROR = 12'h00c;
  localparam logic [11:0] ADDR_COMMAND = 12'h010;
  localparam logic [11:0] ADDR_DATA = 12'h020;
  localparam logic [31:0] WIDE_SELECTION = 32'h0000_0870;

  // clocks
  logic apb_clk = 1'b0;
  logic core_clk = 1'b0;
  int unsigned core_offset;

  // device under test
  logic         core_rst_n = 1'b1;
  logic         apb_rst_n = 1'b1;
  logic         in_valid = 1'b0;
  logic         in_last = 1'b0;
  logic [127:0] in_data = '0;
  logic         in_ready;
  logic         out_valid;
  logic         out_last;
  logic [127:0] out_data;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [15:0]  scan_out;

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
    .out_ready(1'b1),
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
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // results
  string case_name;
  int    seed;
  int    checks = 0;
  int    failures = 0;

  function automatic void check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      failures++;
      if (failures <= 20)
        $display("FAIL at %0t ps: %s", $time, what);
    end
  endfunction

  // core cycles, counted at the rising edge and read at the falling edge
  longint core_cycle = 0;
  longint clear_cycle = 0;
  longint read_cycle = 0;
  longint written_time = 0;
  int     clears_seen = 0;
  int     reads_seen = 0;
  bit     selection_known = 1'b0;
  bit     selection_valid = 1'b0;
  bit     select_in_flight = 1'b0;

  always @(posedge core_clk)
    core_cycle++;

  // cycle of an ERROR access on the core side
  always @(negedge core_clk) begin
    if (dut.req_valid && dut.req_write && dut.req_addr == 10'd3) begin
      clear_cycle = core_cycle;
      clears_seen++;
    end
    if (dut.req_valid && !dut.req_write && dut.req_addr == 10'd3) begin
      read_cycle = core_cycle;
      reads_seen++;
    end
    if (dut.u_const_loader.bank_ce[1] && dut.u_const_loader.bank_we && written_time == 0)
      written_time = $time;
    if (selection_known && !selection_valid && !select_in_flight && in_ready)
      check(1'b0, "in_ready high while SELECT.VALID is 0");
  end

  // apb master, called just after a rising edge of apb_clk
  task automatic apb_edge(input int count = 1);
    repeat (count) @(posedge apb_clk);
    #DRIVE_DELAY;
  endtask

  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            input logic [3:0] strb, output logic [31:0] rdata, output logic error);
    int cycles;
    select_in_flight = write && addr == ADDR_SELECT;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? wdata : $urandom;
    apb_pstrb = write ? strb : 4'h0;
    apb_edge();
    apb_penable = 1'b1;
    cycles = 0;
    do begin
      @(negedge apb_clk);
      cycles++;
    end while (!apb_pready && cycles < 400);
    check(apb_pready, $sformatf("access to 0x%03h never completed", addr));
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_edge();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (write && addr == ADDR_SELECT && !error)
      selection_valid = 1'b1;
    select_in_flight = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    logic        error;
    apb_access(1'b1, addr, value, 4'hf, rdata, error);
    check(!error, $sformatf("write of 0x%08h to 0x%03h ended with PSLVERR", value, addr));
  endtask

  task automatic expect_register(input logic [11:0] addr, input logic [31:0] expected, input string when);
    logic [31:0] rdata;
    logic        error;
    apb_access(1'b0, addr, 32'd0, 4'h0, rdata, error);
    check(!error && rdata == expected, $sformatf("%s: 0x%03h read 0x%08h err %0d, expected 0x%08h", when, addr,
                                                 rdata, error, expected));
  endtask

  // resets at the minimum length, from just after a rising edge of apb_clk, so that the pins rise
  // just after one as well
  task automatic reset_pins(input bit core, input bit apb);
    if (core)
      core_rst_n = 1'b0;
    if (apb)
      apb_rst_n = 1'b0;
    #RESET_LENGTH;
    if (core) begin
      core_rst_n = 1'b1;
      selection_valid = 1'b0;
    end
    if (apb)
      apb_rst_n = 1'b1;
  endtask

  // input stream, driven at the falling edge of core_clk
  task automatic set_in_valid(input logic value);
    @(negedge core_clk);
    in_valid = value;
    in_last = 1'b0;
  endtask

  task automatic pulse_in_valid(input logic last, output longint cycle);
    @(negedge core_clk);
    in_valid = 1'b1;
    in_last = last;
    in_data = {$urandom, $urandom, $urandom, $urandom};
    cycle = core_cycle;
    if (last)
      check(in_ready, "bad beat not accepted, in_ready low");
    @(negedge core_clk);
    in_valid = 1'b0;
    in_last = 1'b0;
  endtask

  // a beat inside an accepted tile, a framing error when in_last is high
  task automatic send_beat(input logic last);
    longint cycle;
    int     wait_cycles;
    wait_cycles = 0;
    while (!in_ready && wait_cycles < 100) begin
      @(negedge core_clk);
      wait_cycles++;
    end
    check(in_ready, "in_ready stayed low with a valid selection");
    pulse_in_valid(last, cycle);
  endtask

  task automatic start_tile();
    write_register(ADDR_SELECT, WIDE_SELECTION);
    send_beat(1'b0);
  endtask

  // one write of ERROR against a set of the flag in a chosen core cycle after the launch of its request
  int same_cycle_hits = 0;

  task automatic sweep_point(input logic [31:0] clear_value, input bit frame, input int offset,
                             output longint distance, output logic [31:0] value);
    logic [31:0] rdata;
    logic        error;
    logic [3:0]  strobes;
    longint      set_cycle;
    longint      dummy;

    if (frame)
      send_beat(1'b1);
    else
      pulse_in_valid(1'b0, dummy);
    repeat (4) @(negedge core_clk);
    apb_edge();

    strobes = 4'b0001 | 4'($urandom_range(15));
    clears_seen = 0;
    fork
      apb_access(1'b1, ADDR_ERROR, clear_value, strobes, rdata, error);
      begin
        apb_edge(2);
        repeat (offset) @(negedge core_clk);
        pulse_in_valid(frame, set_cycle);
      end
    join
    check(!error, "ERROR write ended with PSLVERR");
    check(clears_seen == 1, $sformatf("%0d core-side requests for one ERROR write", clears_seen));
    distance = set_cycle - clear_cycle;
    if (distance == 0)
      same_cycle_hits++;

    apb_edge(2);
    apb_access(1'b0, ADDR_ERROR, 32'd0, 4'h0, value, error);
    check(!error, "ERROR read ended with PSLVERR");
  endtask

  // the flag whose set meets the clear reads 1 when the set is in the clearing cycle or later
  task automatic sweep(input logic [31:0] clear_value, input bit frame, input logic other_expected);
    longint      distance;
    logic [31:0] value;
    logic        bit_expected;
    int          position;
    string       note;
    position = frame ? 0 : 1;
    for (int round = 0; round < SWEEP_ROUNDS; round++) begin
      for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
        sweep_point(clear_value, frame, offset, distance, value);
        bit_expected = distance >= 0;
        note = "";
        if (distance == 0)
          note = " (same cycle)";
        $display("point offset %0d: set %0d core cycles from the clear, ERROR 0x%08h, expected bit %0d = %0d%s", offset,
                 distance, value, position, bit_expected, note);
        check(value[position] == bit_expected,
              $sformatf("offset %0d, set %0d cycles from the clear: bit %0d reads %0d, expected %0d", offset, distance,
                        position, value[position], bit_expected));
        check(value[1 - position] == other_expected,
              $sformatf("offset %0d: bit %0d reads %0d, expected %0d", offset, 1 - position, value[1 - position],
                        other_expected));
        check(value[31:2] == '0, "ERROR upper bits not zero");
      end
    end
    $display("same-cycle points hit: %0d", same_cycle_hits);
    check(same_cycle_hits > 0, "no point of the sweep set the flag in the clearing cycle");
  endtask

  // one read of ERROR against a set of the flag in a chosen core cycle after the launch of its request
  task automatic read_point(input bit frame, input int offset, output longint distance, output logic [31:0] value);
    logic [31:0] rdata;
    logic        error;
    longint      set_cycle;

    apb_edge();
    write_register(ADDR_ERROR, frame ? 32'h1 : 32'h2);
    apb_edge(2);
    expect_register(ADDR_ERROR, 32'h0, "before the read");
    apb_edge();

    reads_seen = 0;
    fork
      apb_access(1'b0, ADDR_ERROR, 32'd0, 4'h0, value, error);
      begin
        apb_edge(2);
        repeat (offset) @(negedge core_clk);
        if (frame) begin
          check(in_ready, "in_ready low inside the tile");
          pulse_in_valid(1'b1, set_cycle);
        end else begin
          pulse_in_valid(1'b0, set_cycle);
        end
      end
    join
    check(!error, "ERROR read ended with PSLVERR");
    check(reads_seen == 1, $sformatf("%0d core-side requests for one ERROR read", reads_seen));
    distance = set_cycle - read_cycle;
    if (distance == 0)
      same_cycle_hits++;

    apb_edge(2);
    expect_register(ADDR_ERROR, frame ? 32'h1 : 32'h2, "after the read");
  endtask

  // the read returns the flag set in any core cycle before the one that takes the read
  task automatic read_sweep(input bit frame);
    longint      distance;
    logic [31:0] value;
    logic        bit_expected;
    int          position;
    int          seen_before = 0;
    int          seen_after = 0;
    position = frame ? 0 : 1;
    for (int round = 0; round < SWEEP_ROUNDS; round++) begin
      for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
        read_point(frame, offset, distance, value);
        bit_expected = distance < 0;
        seen_before += int'(distance < 0);
        seen_after += int'(distance > 0);
        $display("point offset %0d: set %0d core cycles from the read, ERROR 0x%08h, expected bit %0d = %0d%s", offset,
                 distance, value, position, bit_expected, distance == 0 ? " (same cycle)" : "");
        check(value[position] == bit_expected,
              $sformatf("offset %0d, set %0d cycles from the read: bit %0d reads %0d, expected %0d", offset, distance,
                        position, value[position], bit_expected));
        check(value[1 - position] == 1'b0,
              $sformatf("offset %0d: bit %0d reads %0d, expected 0", offset, 1 - position, value[1 - position]));
        check(value[31:2] == '0, "ERROR upper bits not zero");
      end
    end
    $display("same-cycle points hit: %0d", same_cycle_hits);
    check(same_cycle_hits > 0 && seen_before > 0 && seen_after > 0,
          $sformatf("sweep did not reach both sides of the read: %0d before, %0d same, %0d after", seen_before,
                    same_cycle_hits, seen_after));
  endtask

  // bank word through BANK_DATA and BANK_CMD
  function automatic logic [31:0] bank_command(input logic write, input logic bank, input logic [7:0] word);
    return {15'd0, write, 7'd0, bank, word};
  endfunction

  task automatic bank_write(input logic bank, input logic [7:0] word, input logic [127:0] value);
    for (int part = 0; part < 4; part++)
      write_register(ADDR_DATA + 12'(4 * part), value[32 * part +: 32]);
    write_register(ADDR_COMMAND, bank_command(1'b1, bank, word));
  endtask

  task automatic bank_read(input logic bank, input logic [7:0] word, output logic [127:0] value);
    logic [31:0] rdata;
    logic        error;
    write_register(ADDR_COMMAND, bank_command(1'b0, bank, word));
    for (int part = 0; part < 4; part++) begin
      apb_access(1'b0, ADDR_DATA + 12'(4 * part), 32'd0, 4'h0, rdata, error);
      check(!error, $sformatf("read of BANK_DATA%0d ended with PSLVERR", part));
      value[32 * part +: 32] = rdata;
    end
  endtask

  // A BANK_CMD write that the master holds across both resets, pulled low together at a chosen time after
  // the first edge of its access phase. Without PSLVERR the word must hold the new data. With PSLVERR it
  // holds the old data, or the new data if the core side wrote it before its internal reset.
  int held_errors = 0;
  int held_taken = 0;
  int held_served = 0;
  int held_before = 0;

  task automatic held_bank_write(input int delay);
    logic [7:0]   word;
    logic [127:0] old_value;
    logic [127:0] new_value;
    logic [127:0] readback;
    logic [31:0]  rdata;
    logic         error;
    longint       access_edge;
    longint       done_time;
    longint       reset_time;
    bit           taken;

    word = 8'($urandom);
    old_value = {$urandom, $urandom, $urandom, $urandom};
    new_value = ~old_value;
    bank_write(1'b1, word, old_value);
    for (int part = 0; part < 4; part++)
      write_register(ADDR_DATA + 12'(4 * part), new_value[32 * part +: 32]);
    apb_edge();

    written_time = 0;
    fork
      begin
        apb_access(1'b1, ADDR_COMMAND, bank_command(1'b1, 1'b1, word), 4'hf, rdata, error);
        done_time = $time;
      end
      begin
        @(posedge apb_clk);
        access_edge = $time;
        #(delay);
        reset_time = $time;
        reset_pins(1'b1, 1'b1);
      end
    join
    apb_edge(SETTLE_CYCLES);

    taken = written_time != 0;
    if (done_time < reset_time)
      held_before++;
    else if (error && taken)
      held_taken++;
    else if (error)
      held_errors++;
    else
      held_served++;
    bank_read(1'b1, word, readback);
    $display("point %0d ps after the access edge: %s, %s, PSLVERR %0d, word %s", delay,
             done_time < reset_time ? "completed before the reset pins fell" : "completed after the reset pins fell",
             taken ? "written before the internal reset" : "not written before the internal reset", error,
             readback == new_value ? "new" : readback == old_value ? "old" : "neither");
    check((!error && readback == new_value) || (error && readback == old_value) || (error && taken && readback == new_value),
          $sformatf("BANK_CMD write %0d ps after the access edge: PSLVERR %0d, written before the internal reset %0d, word reads %h, old %h, new %h",
                    delay, error, taken, readback, old_value, new_value));
  endtask

  task automatic held_bank_sweep();
    for (int delay = 700; delay <= 35700; delay += 1000)
      held_bank_write(delay);
    $display("held write points: %0d completed before the reset pins fell, then %0d PSLVERR, %0d PSLVERR after the core side wrote the word, %0d OKAY",
             held_before, held_errors, held_taken, held_served);
    check(held_errors + held_taken + held_served > 0, "no point held the write across the resets");
  endtask

  // reads in the first apb_clk cycle after the reset pins rise
  task automatic first_read(input bit core, input bit apb, input logic [31:0] expected);
    logic [31:0] rdata;
    logic        error;
    apb_edge();
    reset_pins(core, apb);
    apb_access(1'b0, ADDR_ERROR, 32'd0, 4'h0, rdata, error);
    $display("first read after the reset: ERROR 0x%08h, PSLVERR %0d", rdata, error);
    if (core)
      check((error && rdata == 32'd0) || (!error && rdata == expected),
            $sformatf("first read 0x%08h err %0d, expected 0x%08h or PSLVERR with zero", rdata, error, expected));
    else
      check(!error && rdata == expected,
            $sformatf("first read 0x%08h err %0d, expected 0x%08h", rdata, error, expected));
    apb_edge(SETTLE_CYCLES);
    expect_register(ADDR_ERROR, expected, "after the first read");
  endtask

  // ERROR reads 3 with an active tile
  task automatic raise_both_flags();
    expect_register(ADDR_ERROR, 32'h2, "before the selection");
    start_tile();
    send_beat(1'b1);
    repeat (4) @(negedge core_clk);
    apb_edge();
    expect_register(ADDR_ERROR, 32'h3, "after a framing error");
  endtask

  // cases
  task automatic reset_entry();
    longint fall_cycle;
    set_in_valid(1'b0);
    apb_edge();
    write_register(ADDR_ERROR, 32'h2);
    expect_register(ADDR_ERROR, 32'h0, "before the reset");
    apb_edge();
    fork
      reset_pins(1'b1, 1'b0);
      begin
        in_valid = 1'b1;
        fall_cycle = core_cycle;
        do
          @(negedge core_clk);
        while (!dut.core_rst);
        $display("internal reset started %0d core edges after core_rst_n fell", core_cycle - fall_cycle);
        check(dut.u_const_loader.no_selection, "NO_SELECTION not set by in_valid before the internal reset");
        in_valid = 1'b0;
      end
    join
    apb_edge(SETTLE_CYCLES);
    expect_register(ADDR_ERROR, 32'h0, "after the reset");
  endtask

  task automatic reset_exit(input bit first_cycle);
    set_in_valid(1'b0);
    apb_edge();
    write_register(ADDR_ERROR, 32'h2);
    expect_register(ADDR_ERROR, 32'h0, "before the reset");
    apb_edge();
    fork
      reset_pins(1'b1, 1'b0);
      begin
        @(posedge core_rst_n);
        // the synchronizer is read only to find the last cycle of the internal reset
        do
          @(negedge core_clk);
        while (!(dut.core_rst && dut.u_core_reset_sync.stage1));
        if (first_cycle)
          @(negedge core_clk);
        check(dut.core_rst == !first_cycle, "pulse not placed at the end of the internal reset");
        in_valid = 1'b1;
        @(negedge core_clk);
        in_valid = 1'b0;
        check(!dut.core_rst, "internal reset still on after its last cycle");
      end
    join
    apb_edge(SETTLE_CYCLES);
    expect_register(ADDR_ERROR, first_cycle ? 32'h2 : 32'h0, "after the reset");
  endtask

  task automatic apb_reset_keeps_flag();
    set_in_valid(1'b0);
    apb_edge();
    expect_register(ADDR_ERROR, 32'h2, "before the first APB reset");
    apb_edge();
    reset_pins(1'b0, 1'b1);
    apb_edge(SETTLE_CYCLES);
    expect_register(ADDR_ERROR, 32'h2, "after the first APB reset");
    expect_register(ADDR_SELECT, 32'h0, "after the first APB reset");
    raise_both_flags();
    apb_edge();
    reset_pins(1'b0, 1'b1);
    apb_edge(SETTLE_CYCLES);
    expect_register(ADDR_ERROR, 32'h3, "after the second APB reset");
    expect_register(ADDR_SELECT, 32'h8000_0000 | WIDE_SELECTION, "after the second APB reset");
  endtask

  // stimulus
  initial begin
    if (!$value$plusargs("case=%s", case_name))
      case_name = "none";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // core_clk edges stay at least 20 ps from the apb_clk edges and 50 ps from the drive times after them
    core_offset = 150 + (seed * 211) % 330 + 500 * (seed % 2);
    $display("case %s, seed %0d, core_clk edges %0d ps after apb_clk edges", case_name, seed, core_offset);

    fork
      forever begin
        #APB_HALF;
        apb_clk = !apb_clk;
      end
      begin
        #(core_offset);
        forever begin
          core_clk = !core_clk;
          #CORE_HALF;
        end
      end
    join_none

    // random start state
    #1;
    $display("start state: SELECT.VALID %b, ERROR %b%b, tile_active %b, request %b, core reset synchronizer %b%b",
             dut.select_valid, dut.u_const_loader.no_selection, dut.u_const_loader.frame_flag,
             dut.u_in_port.tile_active, dut.u_cdc.request, dut.u_core_reset_sync.stage1, dut.core_rst_n_sync);

    // in_valid stays high through the first resets, with no selection after them
    apb_edge(3);
    in_valid = 1'b1;
    reset_pins(1'b1, 1'b1);
    selection_known = 1'b1;
    apb_edge(SETTLE_CYCLES);

    case (case_name)
      "reset_entry": reset_entry();
      "reset_last_cycle": reset_exit(1'b0);
      "reset_first_cycle": reset_exit(1'b1);
      "clear_frame_alone": begin
        set_in_valid(1'b0);
        raise_both_flags();
        sweep(32'h1, 1'b1, 1'b1);
      end
      "clear_selection_alone": begin
        set_in_valid(1'b0);
        sweep(32'h2, 1'b0, 1'b0);
      end
      "clear_both_frame_set": begin
        set_in_valid(1'b0);
        raise_both_flags();
        sweep(32'h3, 1'b1, 1'b0);
      end
      "clear_both_selection_set": begin
        set_in_valid(1'b0);
        sweep(32'h3, 1'b0, 1'b0);
      end
      "read_frame": begin
        set_in_valid(1'b0);
        raise_both_flags();
        write_register(ADDR_ERROR, 32'h2);
        read_sweep(1'b1);
      end
      "read_selection": begin
        set_in_valid(1'b0);
        read_sweep(1'b0);
      end
      "held_bank_write": begin
        set_in_valid(1'b0);
        held_bank_sweep();
      end
      "apb_reset_keeps_flag": apb_reset_keeps_flag();
      "first_read_apb_reset": begin
        set_in_valid(1'b0);
        first_read(1'b0, 1'b1, 32'h2);
      end
      "first_read_core_reset": begin
        set_in_valid(1'b0);
        raise_both_flags();
        set_in_valid(1'b1);
        first_read(1'b1, 1'b0, 32'h2);
      end
      "first_read_both_resets": begin
        set_in_valid(1'b0);
        raise_both_flags();
        set_in_valid(1'b1);
        first_read(1'b1, 1'b1, 32'h2);
      end
      default: check(1'b0, $sformatf("unknown case %s", case_name));
    endcase

    $display("error %s: %0d checks, %0d failed", case_name, checks, failures);
    $finish;
  end

  initial begin
    #1_000_000_000;
    $display("FAIL watchdog at %0t ps", $time);
    $display("error %s: %0d checks, %0d failed", case_name, checks, failures + 1);
    $finish;
  end

endmodule
