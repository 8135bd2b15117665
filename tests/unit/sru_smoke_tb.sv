`timescale 1ns / 1ps

module sru_smoke_tb;
  import sru_pkg::*;

  `include "cases.svh"

  localparam int MAX_BEATS = 1920;

  // clocks, 1.0 GHz and 200 MHz
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;

  always #0.5 core_clk = !core_clk;
  always #2.5 apb_clk = !apb_clk;

  // device under test
  logic         core_rst_n;
  logic         apb_rst_n;
  logic         in_valid;
  logic         in_last;
  logic [127:0] in_data;
  logic         in_ready;
  logic         out_valid;
  logic         out_last;
  logic [127:0] out_data;
  logic         out_ready;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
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
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // test plan from plusargs
  string       set_name;
  string       stream_name;
  string       second_set_name;
  string       second_stream_name;
  int          tiles;
  int          second_tiles;
  int          seed;
  int          hold_cycles;
  int          gaps;
  int          slow;
  int          reselect;
  int          guard;
  int          offer;
  int          errors = 0;

  // monitor counters
  int  received = 0;
  int  core_cycles = 0;
  int  tiles_out = 0;
  int  last_cycles [64];
  int  low_cycles = 0;
  int  cycles_since_stop = 0;
  int  stall_cycles = 0;
  int  stops = 0;
  int  latest_after_stop = 0;
  int  latest_mark_slot = 0;
  int  stall_events = 0;
  int  reloads = 0;
  int  idle_frames = 0;
  int  guard_probes = 0;
  bit  stopped = 1'b0;
  bit  stall_seen = 1'b0;
  bit  stall_before = 1'b0;
  bit  selection_valid = 1'b0;
  bit  selection_offered = 1'b0;

  // apb
  task automatic apb_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    apb_pstrb = 4'hf;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    #0.1;
    while (!apb_pready) begin
      @(negedge apb_clk);
      #0.1;
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        error;
    apb_access(1'b1, addr, wdata, rdata, error);
    if (error) begin
      $display("FAIL apb write 0x%03h = 0x%08h ended with PSLVERR", addr, wdata);
      errors++;
    end
  endtask

  task automatic set_size(input string name, output int nq, output int na);
    case (name)
      "max":  begin nq = SET_MAX_NQ; na = SET_MAX_NA; end
      "min":  begin nq = SET_MIN_NQ; na = SET_MIN_NA; end
      "mid":  begin nq = SET_MID_NQ; na = SET_MID_NA; end
      "alt":  begin nq = SET_ALT_NQ; na = SET_ALT_NA; end
      "alt2": begin nq = SET_ALT2_NQ; na = SET_ALT2_NA; end
      default: begin
        $display("FAIL unknown set %s", name);
        $finish;
      end
    endcase
  endtask

  // parameter sets over APB
  task automatic load_set(input string name, input int bank, input int set);
    logic [127:0] image [SET_WORDS];
    string        path;
    path = $sformatf("%s_l%0d.cbank.hex", name, LANES);
    $readmemh(path, image);
    for (int w = 0; w < SET_WORDS; w++) begin
      for (int d = 0; d < 4; d++)
        apb_write(12'h020 + 12'(4 * d), image[w][32*d +: 32]);
      apb_write(12'h010, 32'h0001_0000 | 32'(bank) << 8 | 32'(SET_WORDS * set + w));
    end
  endtask

  task automatic select_set(input string name, input int bank, input int set);
    int nq;
    int na;
    set_size(name, nq, na);
    apb_write(12'h004, 32'(na) << 8 | 32'(nq) << 4 | 32'(set) << 1 | 32'(bank));
    selection_valid = 1'b1;
  endtask

  // in_valid while SELECT.VALID is 0 sets ERROR.NO_SELECTION
  always @(posedge core_clk) begin
    if (core_rst_n && in_valid && !selection_valid)
      selection_offered = 1'b1;
  end

  task automatic offer_beats();
    repeat (20) begin
      @(negedge core_clk);
      in_valid = 1'b1;
      #0.1;
      if (in_ready) begin
        $display("FAIL in_ready high before any selection");
        errors++;
      end
    end
    @(negedge core_clk);
    in_valid = 1'b0;
  endtask

  // bank 0 runs, so the loader must refuse it and serve bank 1
  task automatic probe_banks();
    logic [31:0] rdata;
    logic        error;
    repeat (2000) @(negedge core_clk);
    apb_access(1'b1, 12'h010, 32'h0001_0000, rdata, error);
    if (!error) begin
      $display("FAIL write to the running bank 0 accepted");
      errors++;
    end
    apb_access(1'b1, 12'h010, 32'h0000_0100, rdata, error);
    if (error) begin
      $display("FAIL read of idle bank 1 refused");
      errors++;
    end
    apb_access(1'b0, 12'h008, 32'd0, rdata, error);
    if (error || rdata[2:0] != 3'b011 || rdata[4] != 1'b0) begin
      $display("FAIL STATUS 0x%08h during traffic", rdata);
      errors++;
    end
    guard_probes++;
  endtask

  // streams
  logic [127:0] in_beats [2 * MAX_BEATS];
  logic [127:0] out_beats [2 * MAX_BEATS];
  int           in_total = 0;
  int           out_total = 0;
  int           in_tile_beats [2];
  int           out_tile_beats [2];
  int           phase_tiles [2];
  bit           input_done = 1'b0;

  task automatic read_stream(input string stream, input string name, input int count, input int phase);
    logic [127:0] words [MAX_BEATS];
    int           nq;
    int           na;
    set_size(name, nq, na);
    in_tile_beats[phase] = 16 * (nq + na);
    out_tile_beats[phase] = 16 * nq;
    phase_tiles[phase] = count;
    $readmemh($sformatf("%s.in.hex", stream), words);
    for (int n = 0; n < count * in_tile_beats[phase]; n++)
      in_beats[in_total + n] = words[n];
    $readmemh($sformatf("%s.out.hex", stream), words);
    for (int n = 0; n < count * out_tile_beats[phase]; n++)
      out_beats[out_total + n] = words[n];
    in_total += count * in_tile_beats[phase];
    out_total += count * out_tile_beats[phase];
  endtask

  task automatic send_phase(input int phase, input int first);
    int n;
    int beats;
    beats = phase_tiles[phase] * in_tile_beats[phase];
    n = 0;
    while (n < beats) begin
      @(negedge core_clk);
      in_valid = gaps == 0 || $urandom_range(3) != 0;
      in_data = in_beats[first + n];
      in_last = (n % in_tile_beats[phase]) == in_tile_beats[phase] - 1;
      #0.1;
      if (in_valid && in_ready)
        n++;
    end
    @(negedge core_clk);
    in_valid = 1'b0;
    in_last = 1'b0;
  endtask

  // output monitor, with the three-beat rule after each fall of out_ready

  always @(negedge core_clk) begin
    if (core_rst_n && dut.stall) begin
      if (!stall_before)
        stall_events++;
      stall_cycles++;
      stall_seen = 1'b1;
    end

    stall_before = core_rst_n && dut.stall;

    if (core_rst_n && dut.table_we && dut.table_word == 3'd0)
      reloads++;

    // frames that start without a coefficient although a full tile waits
    if (core_rst_n && dut.u_sequencer.slot == 6'd0 && !dut.stall && !dut.u_sequencer.v_token.valid
        && dut.tile_full[dut.u_sequencer.read_buffer])
      idle_frames++;

    // the stall decision at slot F-2 reads the buffer that the staging fills next
    if (core_rst_n && dut.mark_full) begin
      if (dut.u_sequencer.slot > latest_mark_slot)
        latest_mark_slot = dut.u_sequencer.slot;
      if (dut.u_sequencer.slot >= 6'(FRAME_CYCLES - 2)) begin
        $display("FAIL output buffer marked full at slot %0d", dut.u_sequencer.slot);
        errors++;
      end
    end

    if (out_valid) begin
      if (received >= out_total) begin
        $display("FAIL extra output beat %0d", received);
        errors++;
      end else begin
        int phase_beats;
        int in_phase;
        phase_beats = phase_tiles[0] * out_tile_beats[0];
        in_phase = received < phase_beats ? received : received - phase_beats;
        if (out_data !== out_beats[received]) begin
          if (errors < 10)
            $display("FAIL beat %0d: got %032h expected %032h", received, out_data, out_beats[received]);
          errors++;
        end
        if (out_last !== ((in_phase % out_tile_beats[received < phase_beats ? 0 : 1]) ==
                          out_tile_beats[received < phase_beats ? 0 : 1] - 1)) begin
          $display("FAIL beat %0d: out_last %b", received, out_last);
          errors++;
        end
      end
      if (out_last) begin
        last_cycles[tiles_out] = core_cycles;
        tiles_out++;
      end
      received++;
    end

    // out_ready for this cycle
    if (stopped) begin
      cycles_since_stop++;
      if (out_valid && cycles_since_stop > latest_after_stop)
        latest_after_stop = cycles_since_stop;
      if (out_valid && cycles_since_stop > 3) begin
        $display("FAIL out_valid %0d cycles after out_ready fell", cycles_since_stop);
        errors++;
      end
    end

    if (core_rst_n)
      core_cycles++;
    if (hold_cycles > core_cycles) begin
      out_ready = 1'b0;
    end else if (low_cycles > 0) begin
      out_ready = 1'b0;
      low_cycles--;
    end else if (seed != 0 && $urandom_range(15) == 0) begin
      out_ready = 1'b0;
      low_cycles = slow != 0 && $urandom_range(3) == 0 ? $urandom_range(8000, 100) : $urandom_range(40);
    end else begin
      out_ready = 1'b1;
    end

    if (!out_ready && !stopped) begin
      stopped = 1'b1;
      stops++;
      cycles_since_stop = 1;
    end else if (out_ready) begin
      stopped = 1'b0;
    end
  end

  initial begin
    logic [31:0] status;
    logic        error;
    int          timeout;

    if (!$value$plusargs("set=%s", set_name))
      set_name = "mid";
    if (!$value$plusargs("stream=%s", stream_name))
      stream_name = "mid_rand";
    if (!$value$plusargs("tiles=%d", tiles))
      tiles = 2;
    if (!$value$plusargs("set2=%s", second_set_name))
      second_set_name = "";
    if (!$value$plusargs("stream2=%s", second_stream_name))
      second_stream_name = "";
    if (!$value$plusargs("tiles2=%d", second_tiles))
      second_tiles = 0;
    if (!$value$plusargs("seed=%d", seed))
      seed = 0;
    if (!$value$plusargs("hold=%d", hold_cycles))
      hold_cycles = 0;
    if (!$value$plusargs("gaps=%d", gaps))
      gaps = 0;
    if (!$value$plusargs("slow=%d", slow))
      slow = 0;
    if (!$value$plusargs("reselect=%d", reselect))
      reselect = 0;
    if (!$value$plusargs("guard=%d", guard))
      guard = 0;
    if (!$value$plusargs("offer=%d", offer))
      offer = 0;
    if (seed != 0)
      void'($urandom(seed));

    read_stream(stream_name, set_name, tiles, 0);
    phase_tiles[1] = 0;
    if (second_tiles > 0)
      read_stream(second_stream_name, second_set_name, second_tiles, 1);

    in_valid = 1'b0;
    in_last = 1'b0;
    in_data = '0;
    out_ready = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;

    // both resets for 10 apb_clk cycles
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (10) @(negedge apb_clk);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (4) @(negedge apb_clk);
    if (offer != 0)
      offer_beats();

    load_set(set_name, 0, 0);
    if (second_tiles > 0)
      load_set(second_set_name, 1, 2);
    select_set(set_name, 0, 0);

    fork
      send_phase(0, 0);
      if (guard != 0)
        probe_banks();
    join

    if (second_tiles > 0) begin
      if (reselect != 0)
        select_set(set_name, 0, 0);
      else
        select_set(second_set_name, 1, 2);
      send_phase(1, phase_tiles[0] * in_tile_beats[0]);
    end
    input_done = 1'b1;

    timeout = 0;
    while (received < out_total && timeout < 200000) begin
      @(negedge core_clk);
      timeout++;
    end
    repeat (100) @(negedge core_clk);

    apb_access(1'b0, 12'h00c, 32'd0, status, error);
    if (status !== {30'd0, selection_offered, 1'b0} || error) begin
      $display("FAIL ERROR register 0x%08h, expected 0x%08h", status, {30'd0, selection_offered, 1'b0});
      errors++;
    end
    $display("ERROR 0x%08h after the traffic", status);
    apb_access(1'b0, 12'h008, 32'd0, status, error);
    if (status[0] !== 1'b0 || error) begin
      $display("FAIL STATUS 0x%08h still busy", status);
      errors++;
    end

    $display("%0d table reloads, %0d frames without V while a tile waited, %0d bank probes",
             reloads, idle_frames, guard_probes);
    $display("latest output buffer hand-over at slot %0d of %0d", latest_mark_slot, FRAME_CYCLES);
    for (int t = 1; t < tiles_out; t++)
      $display("tile %0d left %0d cycles after tile %0d", t, last_cycles[t] - last_cycles[t - 1], t - 1);

    if (received != out_total) begin
      $display("FAIL received %0d of %0d output beats", received, out_total);
      errors++;
    end
    $display("smoke %s x%0d %s x%0d: %0d output beats, %0d stalls over %0d cycles, %0d stops of out_ready, last beat %0d cycles after a stop, %0d errors",
             stream_name, tiles, second_stream_name, second_tiles, received, stall_events, stall_cycles, stops,
             latest_after_stop, errors);
    if (reloads != (second_tiles > 0 ? 2 : 1)) begin
      $display("FAIL %0d table reloads", reloads);
      errors++;
    end
    if (idle_frames != (second_tiles > 0 ? 4 : 1)) begin
      $display("FAIL %0d frames without V while a tile waited", idle_frames);
      errors++;
    end
    if (hold_cycles != 0 && !stall_seen) begin
      $display("FAIL no stall seen");
      errors++;
    end
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL");
    $finish;
  end

endmodule
