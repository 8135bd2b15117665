`timescale 1ns/1ps

module sru_tb;

  `include "cases.svh"

  localparam int LANES = sru_pkg::LANES;
  localparam int FRAME_CYCLES = 192 / LANES;
  localparam int PASSES = (8 + LANES - 1) / LANES;
  localparam int LANE_WORDS = 7 + PASSES * (14 + LANES) + 1;
  localparam int SET_WORDS = 85;
  localparam int TABLE_WORD = 64;
  localparam int TABLE_WORDS = 10;
  localparam int TILE = 64;
  localparam logic [31:0] ID_VALUE = {16'h5352, 4'h1, 4'(LANES), 8'(FRAME_CYCLES)};
  localparam real APB_PERIOD = 5.0;

  // register map
  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] SELECT = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] ERROR = 12'h00C;
  localparam logic [11:0] BANK_CMD = 12'h010;
  localparam logic [11:0] BANK_DATA = 12'h020;
  localparam logic [31:0] VALID = 32'h8000_0000;
  localparam int BUSY = 0;
  localparam int BANK0_IN_USE = 1;
  localparam int BANK1_IN_USE = 2;
  localparam int CHANGE_PENDING = 3;
  localparam int ACTIVE_BANK = 4;
  localparam int STALL = 7;

  // parameter sets and streams of the model
  localparam int MAX = 0;
  localparam int MIN = 1;
  localparam int MID = 2;
  localparam int ALT = 3;
  localparam int ALT2 = 4;
  localparam int SETS = 5;
  localparam int MAX_RAND = 0;
  localparam int MAX_BFV = 1;
  localparam int MAX_EDGE = 2;
  localparam int MIN_RAND = 3;
  localparam int MID_RAND = 4;
  localparam int ALT_RAND = 5;
  localparam int ALT2_RAND = 6;
  localparam int STREAMS = 7;

  localparam int SET_NQ [SETS] = '{SET_MAX_NQ, SET_MIN_NQ, SET_MID_NQ, SET_ALT_NQ, SET_ALT2_NQ};
  localparam int SET_NA [SETS] = '{SET_MAX_NA, SET_MIN_NA, SET_MID_NA, SET_ALT_NA, SET_ALT2_NA};
  localparam int STREAM_SET [STREAMS] = '{MAX, MAX, MAX, MIN, MID, ALT, ALT2};
  localparam int STREAM_TILES [STREAMS] = '{STREAM_MAX_RAND_TILES, STREAM_MAX_BFV_TILES, STREAM_MAX_EDGE_TILES,
                                            STREAM_MIN_RAND_TILES, STREAM_MID_RAND_TILES, STREAM_ALT_RAND_TILES,
                                            STREAM_ALT2_RAND_TILES};
  localparam int STREAM_IN [STREAMS] = '{STREAM_MAX_RAND_IN_BEATS, STREAM_MAX_BFV_IN_BEATS, STREAM_MAX_EDGE_IN_BEATS,
                                         STREAM_MIN_RAND_IN_BEATS, STREAM_MID_RAND_IN_BEATS, STREAM_ALT_RAND_IN_BEATS,
                                         STREAM_ALT2_RAND_IN_BEATS};
  localparam int STREAM_OUT [STREAMS] = '{STREAM_MAX_RAND_OUT_BEATS, STREAM_MAX_BFV_OUT_BEATS, STREAM_MAX_EDGE_OUT_BEATS,
                                          STREAM_MIN_RAND_OUT_BEATS, STREAM_MID_RAND_OUT_BEATS, STREAM_ALT_RAND_OUT_BEATS,
                                          STREAM_ALT2_RAND_OUT_BEATS};
  localparam int IN_TOTAL = STREAM_MAX_RAND_IN_BEATS + STREAM_MAX_BFV_IN_BEATS + STREAM_MAX_EDGE_IN_BEATS
                             + STREAM_MIN_RAND_IN_BEATS + STREAM_MID_RAND_IN_BEATS + STREAM_ALT_RAND_IN_BEATS
                             + STREAM_ALT2_RAND_IN_BEATS;
  localparam int OUT_TOTAL = STREAM_MAX_RAND_OUT_BEATS + STREAM_MAX_BFV_OUT_BEATS + STREAM_MAX_EDGE_OUT_BEATS
                              + STREAM_MIN_RAND_OUT_BEATS + STREAM_MID_RAND_OUT_BEATS + STREAM_ALT_RAND_OUT_BEATS
                              + STREAM_ALT2_RAND_OUT_BEATS;

  string set_name [SETS] = '{"max", "min", "mid", "alt", "alt2"};
  string stream_name [STREAMS] = '{"max_rand", "max_bfv", "max_edge", "min_rand", "mid_rand", "alt_rand", "alt2_rand"};
  string stream_set_name [STREAMS] = '{STREAM_MAX_RAND_SET, STREAM_MAX_BFV_SET, STREAM_MAX_EDGE_SET, STREAM_MIN_RAND_SET,
                                       STREAM_MID_RAND_SET, STREAM_ALT_RAND_SET, STREAM_ALT2_RAND_SET};

  typedef struct {
    int stream;
    int index;
    logic [31:0] select;
    int early_last;
    bit late_last;
    bit dirty;
  } tile_t;

  typedef struct {
    logic [127:0] data;
    bit last;
    int stream;
    int index;
    int beat;
  } beat_t;

  // ports
  logic core_clk = 0;
  logic core_rst_n = 0;
  logic apb_clk = 0;
  logic apb_rst_n = 0;
  logic in_valid = 0;
  logic in_last = 0;
  logic [127:0] in_data = '0;
  logic in_ready;
  logic out_valid;
  logic out_last;
  logic [127:0] out_data;
  logic out_ready = 1;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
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
    .scan_en(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  // clocks
  real core_period = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // apb_clk starts 0.3 core periods late, so no edge of it meets an edge of core_clk.
  // every input of the dut changes on a falling edge, because verilator lets the design see
  // a bench assignment made at a rising edge in that same edge
  initial begin
    #(0.3 * core_period);
    forever #(APB_PERIOD / 2.0) apb_clk = ~apb_clk;
  end

  // vectors
  logic [127:0] image [SETS * SET_WORDS];
  logic [127:0] input_beats [IN_TOTAL];
  logic [127:0] output_beats [OUT_TOTAL];
  int input_base [STREAMS];
  int output_base [STREAMS];

  // bench state
  int failures = 0;
  longint cycle = 0;
  bit checks_on = 0;
  bit ready_rule_on = 1;
  int core_low_edges = 0;
  int apb_low_edges = 0;
  int flush_count = 0;
  bit select_armed = 0;
  bit select_valid = 0;
  logic [31:0] select_shadow = '0;
  bit select_busy = 0;
  bit auto_select = 1;
  bit select_jitter = 0;
  int select_jitter_max = 200;
  bit rewrites_on = 0;
  int gap_percent = 0;
  int gap_max = 1;
  bit driver_done = 0;
  tile_t presented;
  int input_count = 0;
  int input_total = 0;
  int output_count = 0;
  beat_t expected [$];
  longint tile_done_cycle [$];
  int beats_checked = 0;
  int ready_low_cycles = 0;
  int ready_high_cycles = 0;
  int stop_beats = 0;
  bit long_stop = 0;
  logic [31:0] bank_data [4] = '{default: '0};
  bit bank_data_known = 1;
  int lanes_seen = 0;
  int unsigned random_state = 32'h2545_f491;
  semaphore apb_lock = new(1);

  function automatic void fail(string reason);
    failures++;
    if (failures <= 40)
      $display("BENCH FAIL at %0.1f ns (core cycle %0d): %s", $realtime, cycle, reason);
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic logic [31:0] select_word(int bank, int slot, int set);
    return 32'(bank) | (32'(slot) << 1) | (32'(SET_NQ[set]) << 4) | (32'(SET_NA[set]) << 8);
  endfunction

  function automatic logic [31:0] raw_select(int bank, int slot, int nq, int na);
    return 32'(bank) | (32'(slot & 3) << 1) | (32'(nq & 7) << 4) | (32'(na & 15) << 8);
  endfunction

  function automatic logic [31:0] bank_command(bit write, int bank, int word);
    return (32'(write) << 16) | (32'(bank) << 8) | 32'(word & 255);
  endfunction

  function automatic logic [31:0] status_bit(int index);
    return 32'h1 << index;
  endfunction

  function automatic logic [31:0] idle_status(int bank, int slot);
    return (32'(1) << (1 + bank)) | (32'(bank) << 4) | (32'(slot) << 5);
  endfunction

  function automatic int input_beats_of(int stream);
    return 16 * (SET_NQ[STREAM_SET[stream]] + SET_NA[STREAM_SET[stream]]);
  endfunction

  function automatic int output_beats_of(int stream);
    return 16 * SET_NQ[STREAM_SET[stream]];
  endfunction

  function automatic tile_t make_tile(int stream, int index, int bank, int slot);
    tile_t tile;
    tile.stream = stream;
    tile.index = index % STREAM_TILES[stream];
    tile.select = select_word(bank, slot, STREAM_SET[stream]);
    tile.early_last = -1;
    tile.late_last = 0;
    tile.dirty = 0;
    return tile;
  endfunction

  function automatic string tile_name(int stream, int index);
    return $sformatf("%s tile %0d", stream_name[stream], index);
  endfunction

  task automatic load_vectors();
    int in_offset = 0;
    int out_offset = 0;
    for (int set = 0; set < SETS; set++)
      $readmemh($sformatf("tests/cases/%s_l%0d.cbank.hex", set_name[set], LANES), image,
                set * SET_WORDS, set * SET_WORDS + SET_WORDS - 1);
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (stream_set_name[stream] != set_name[STREAM_SET[stream]])
        fail($sformatf("%s is a stream of set %s in cases.svh", stream_name[stream], stream_set_name[stream]));
      if (STREAM_IN[stream] != STREAM_TILES[stream] * input_beats_of(stream)
          || STREAM_OUT[stream] != STREAM_TILES[stream] * output_beats_of(stream))
        fail($sformatf("%s: beat counts in cases.svh do not match its set", stream_name[stream]));
      input_base[stream] = in_offset;
      output_base[stream] = out_offset;
      $readmemh($sformatf("tests/cases/%s.in.hex", stream_name[stream]), input_beats,
                in_offset, in_offset + STREAM_IN[stream] - 1);
      $readmemh($sformatf("tests/cases/%s.out.hex", stream_name[stream]), output_beats,
                out_offset, out_offset + STREAM_OUT[stream] - 1);
      in_offset += STREAM_IN[stream];
      out_offset += STREAM_OUT[stream];
    end
  endtask

  // core-side monitor
  task automatic push_expected(tile_t tile);
    int beats = output_beats_of(tile.stream);
    int base = output_base[tile.stream] + tile.index * beats;
    for (int beat = 0; beat < beats; beat++) begin
      beat_t entry;
      entry.data = output_beats[base + beat];
      entry.last = (beat == beats - 1);
      entry.stream = tile.stream;
      entry.index = tile.index;
      entry.beat = beat;
      expected.push_back(entry);
    end
  endtask

  task automatic check_input();
    if (in_ready && core_low_edges >= 4)
      fail("in_ready high during the core reset");
    else if (in_ready && ready_rule_on && !select_armed)
      fail("in_ready high while SELECT holds no valid selection");
    if (input_count > 0 && !in_ready && core_low_edges == 0)
      fail($sformatf("in_ready fell after beat %0d of %0d of a tile", input_count, input_total));
    if (in_valid && in_ready && core_low_edges < 4) begin
      if (input_count == 0) begin
        push_expected(presented);
        input_total = input_beats_of(presented.stream);
      end
      input_count++;
      if (input_count == input_total)
        input_count = 0;
    end
  endtask

  task automatic check_output();
    if (out_valid && core_low_edges >= 4)
      fail("out_valid high during the core reset");
    else if (out_valid) begin
      if (expected.size() == 0)
        fail($sformatf("output beat %h (last %0d) with no tile in flight", out_data, out_last));
      else begin
        beat_t entry = expected.pop_front();
        beats_checked++;
        if (out_data !== entry.data || out_last !== entry.last)
          fail($sformatf("%s beat %0d: got %h last %0d, expected %h last %0d",
                         tile_name(entry.stream, entry.index), entry.beat, out_data, out_last, entry.data, entry.last));
        output_count = entry.last ? 0 : output_count + 1;
        if (entry.last)
          tile_done_cycle.push_back(cycle);
      end
    end

    if (!out_ready) begin
      if (ready_low_cycles == 0)
        stop_beats = 0;
      ready_low_cycles++;
      ready_high_cycles = 0;
      if (out_valid) begin
        stop_beats++;
        if (stop_beats == 4)
          fail("out_valid high in a fourth cycle after out_ready fell");
      end
    end else begin
      if (ready_low_cycles > 0)
        long_stop = ready_low_cycles >= 3;
      ready_low_cycles = 0;
      ready_high_cycles++;
      if (long_stop && ready_high_cycles <= 2 && out_valid)
        fail($sformatf("out_valid high in cycle %0d after out_ready rose", ready_high_cycles));
    end
  endtask

  task automatic flush_core();
    expected.delete();
    input_count = 0;
    output_count = 0;
    flush_count++;
    select_armed = 0;
    select_valid = 0;
    bank_data_known = 0;
  endtask

  always @(posedge core_clk) begin
    cycle++;
    core_low_edges = core_rst_n ? 0 : core_low_edges + 1;
    if (checks_on) begin
      check_input();
      check_output();
      if (scan_out !== 16'h0000)
        fail($sformatf("scan_out %h with scan_en low", scan_out));
      if (core_low_edges == 3)
        flush_core();
    end
  end

  // apb-side monitor
  always @(posedge apb_clk) begin
    apb_low_edges = apb_rst_n ? 0 : apb_low_edges + 1;
    if (checks_on) begin
      if (apb_pready && apb_low_edges >= 4)
        fail("apb_pready high during the APB reset");
      if (apb_prdata !== 32'h0 && !(apb_psel && apb_penable && apb_pready && !apb_pwrite && !apb_pslverr))
        fail($sformatf("apb_prdata %h outside a read that completes without error", apb_prdata));
    end
  end

  // apb master
  function automatic string register_name(logic [11:0] address);
    case (address & 12'hFFC)
      ID: return "ID";
      SELECT: return "SELECT";
      STATUS: return "STATUS";
      ERROR: return "ERROR";
      BANK_CMD: return "BANK_CMD";
      BANK_DATA, BANK_DATA + 4, BANK_DATA + 8, BANK_DATA + 12:
        return $sformatf("BANK_DATA%0d", (address - BANK_DATA) >> 2);
      default: return $sformatf("offset %h", address);
    endcase
  endfunction

  // an apb reset during the transfer makes the master hold it until the pin rises and then drop it,
  // so done stays 0
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input logic [3:0] strobe, output logic [31:0] rdata, output bit error,
                              output bit done, output int access_cycles);
    bit reset_seen = 0;
    rdata = '0;
    error = 0;
    done = 0;
    access_cycles = 0;
    @(negedge apb_clk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = (write || strobe != 4'h0) ? wdata : random32();
    apb_pstrb = strobe;
    @(negedge apb_clk);
    apb_penable = 1;
    forever begin
      @(posedge apb_clk);
      access_cycles++;
      if (apb_pready) begin
        if (reset_seen && apb_rst_n)
          fail("apb_pready high in the first cycle after the APB reset pin rose");
        rdata = apb_prdata;
        error = apb_pslverr;
        done = 1;
        break;
      end
      if (!apb_rst_n)
        reset_seen = 1;
      else if (reset_seen)
        break;
      if (!reset_seen && access_cycles > 100) begin
        fail($sformatf("APB %s of %s never completed", write ? "write" : "read", register_name(address)));
        break;
      end
    end
    @(negedge apb_clk);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [3:0] strobe, output logic [31:0] rdata, output bit error, output bit done);
    int access_cycles;
    apb_lock.get(1);
    apb_transfer(write, address, wdata, strobe, rdata, error, done, access_cycles);
    apb_lock.put(1);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    bit done;
    apb_access(0, address, 32'h0, 4'h0, data, error, done);
    if (!done)
      error = 1;
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] value,
                             input logic [31:0] mask = 32'hFFFF_FFFF, input string what = "");
    logic [31:0] data;
    bit error;
    apb_read(address, data, error);
    if (error)
      fail($sformatf("read of %s ended with PSLVERR %s", register_name(address), what));
    else if ((data & mask) != (value & mask))
      fail($sformatf("%s read %h, expected %h under mask %h %s", register_name(address), data, value, mask, what));
  endtask

  task automatic read_error(input logic [11:0] address, input string what = "");
    logic [31:0] data;
    bit error;
    apb_read(address, data, error);
    if (!error)
      fail($sformatf("read of %s returned %h without the expected PSLVERR %s", register_name(address), data, what));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value, input bit expect_error = 0,
                                input logic [3:0] strobe = 4'hF, input string what = "");
    logic [31:0] data;
    bit error;
    bit done;
    apb_access(1, address, value, strobe, data, error, done);
    if (!done)
      fail($sformatf("write of %h to %s was cut %s", value, register_name(address), what));
    else if (error != expect_error)
      fail($sformatf("write of %h (strobes %b) to %s: PSLVERR %0d, expected %0d %s",
                     value, strobe, register_name(address), error, expect_error, what));
  endtask

  task automatic write_select(input logic [31:0] value);
    select_armed = 1;
    write_register(SELECT, value);
    select_shadow = value;
    select_valid = 1;
  endtask

  // the value is read under the bus lock, so a stale copy cannot overtake a change of selection
  task automatic rewrite_select();
    logic [31:0] data;
    logic [31:0] value;
    bit error;
    bit done;
    int access_cycles;
    apb_lock.get(1);
    value = select_shadow;
    apb_transfer(1, SELECT, value, 4'hF, data, error, done, access_cycles);
    apb_lock.put(1);
    if (error || !done)
      fail($sformatf("rewrite of SELECT %h failed", value));
  endtask

  task automatic write_bank_data(input logic [127:0] word);
    for (int j = 0; j < 4; j++)
      if (!bank_data_known || bank_data[j] != word[32 * j +: 32]) begin
        write_register(BANK_DATA + 12'(4 * j), word[32 * j +: 32]);
        bank_data[j] = word[32 * j +: 32];
      end
    bank_data_known = 1;
  endtask

  // only the words that the lanes and the table reload read are written, which halves the load time,
  // and a BANK_DATA word that already holds its value is not written again
  task automatic load_set(input int bank, input int slot, input int set);
    for (int word = 0; word < SET_WORDS; word++)
      if (word < LANE_WORDS || (word >= TABLE_WORD && word < TABLE_WORD + TABLE_WORDS)) begin
        write_bank_data(image[set * SET_WORDS + word]);
        write_register(BANK_CMD, bank_command(1, bank, slot * SET_WORDS + word), 0, 4'hF,
                       $sformatf("loading %s into bank %0d set %0d", set_name[set], bank, slot));
      end
  endtask

  task automatic bank_read(input int bank, input int word, input logic [127:0] value);
    logic [127:0] data;
    logic [31:0] part;
    bit error;
    write_register(BANK_CMD, bank_command(0, bank, word), 0, 4'hF, "reading a free bank");
    for (int j = 0; j < 4; j++) begin
      apb_read(BANK_DATA + 12'(4 * j), part, error);
      if (error)
        fail($sformatf("read of BANK_DATA%0d ended with PSLVERR", j));
      data[32 * j +: 32] = part;
      bank_data[j] = part;
    end
    bank_data_known = 1;
    if (data != value)
      fail($sformatf("bank %0d word %0d reads %h, expected %h", bank, word, data, value));
  endtask

  task automatic wait_status(input int bit_index, input bit value, input int reads, input string what);
    logic [31:0] data;
    bit error;
    for (int attempt = 0; attempt < reads; attempt++) begin
      apb_read(STATUS, data, error);
      if (!error && data[bit_index] == value)
        return;
      repeat (50) @(posedge core_clk);
    end
    fail($sformatf("STATUS bit %0d did not become %0d %s", bit_index, value, what));
  endtask

  // input stream
  function automatic logic [127:0] dirty_beat(logic [127:0] beat);
    for (int slot = 0; slot < 4; slot++)
      beat[32 * slot + 28 +: 4] = 4'(random32());
    return beat;
  endfunction

  function automatic int next_gap();
    if (gap_percent == 0 || random_range(0, 99) >= gap_percent)
      return 0;
    return random_range(1, gap_max);
  endfunction

  task automatic start_select_change(input logic [31:0] value);
    select_busy = 1;
    fork
      begin
        repeat (random_range(0, select_jitter_max)) @(posedge core_clk);
        write_select(value);
        select_busy = 0;
      end
    join_none
  endtask

  // a core reset aborts a started tile, and the next tile's first beat follows in the same cycle,
  // so in_valid stays high across the reset
  task automatic send_tile(input tile_t tile, input logic [31:0] next_select);
    int beats = input_beats_of(tile.stream);
    int base = input_base[tile.stream] + tile.index * beats;
    int flushes = flush_count;
    int beat = 0;
    int gap = 0;
    bit started = 0;
    logic [127:0] value = tile.dirty ? dirty_beat(input_beats[base]) : input_beats[base];
    presented = tile;
    while (beat < beats) begin
      @(negedge core_clk);
      if (gap > 0) begin
        in_valid = 0;
        gap--;
      end else begin
        in_valid = 1;
        in_data = value;
        in_last = (beat == tile.early_last) || (beat == beats - 1 && !tile.late_last);
      end
      @(posedge core_clk);
      if (in_valid && in_ready) begin
        if (beat == 0) begin
          started = 1;
          if (select_jitter && auto_select && next_select != tile.select)
            start_select_change(next_select);
        end
        beat++;
        gap = next_gap();
        if (beat < beats)
          value = tile.dirty ? dirty_beat(input_beats[base + beat]) : input_beats[base + beat];
      end
      if (flush_count != flushes) begin
        if (started)
          break;
        flushes = flush_count;
      end
    end
  endtask

  task automatic send_tiles(input tile_t tiles [$]);
    for (int k = 0; k < tiles.size(); k++) begin
      if (select_busy) begin
        @(negedge core_clk);
        in_valid = 0;
        while (select_busy)
          @(posedge core_clk);
      end
      if (auto_select && (!select_valid || select_shadow != tiles[k].select)) begin
        @(negedge core_clk);
        in_valid = 0;
        write_select(tiles[k].select);
      end
      send_tile(tiles[k], k + 1 < tiles.size() ? tiles[k + 1].select : tiles[k].select);
    end
    @(negedge core_clk);
    in_valid = 0;
    in_last = 0;
  endtask

  task automatic send_stream(input int stream, input int first, input int count, input int bank, input int slot);
    tile_t tiles [$];
    for (int k = 0; k < count; k++)
      tiles.push_back(make_tile(stream, first + k, bank, slot));
    send_tiles(tiles);
  endtask

  task automatic wait_drained(input int limit);
    int waited = 0;
    while (expected.size() != 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d output beats still missing after %0d cycles", expected.size(), limit));
        expected.delete();
      end
    end
    repeat (300) @(posedge core_clk);
  endtask

  // resets
  task automatic power_on_reset();
    core_rst_n = 0;
    apb_rst_n = 0;
    repeat (20) @(posedge apb_clk);
    @(negedge core_clk);
    core_rst_n = 1;
    apb_rst_n = 1;
    repeat (4) @(posedge apb_clk);
    @(posedge core_clk);
    checks_on = 1;
  endtask

  task automatic check_id();
    logic [31:0] data;
    bit error;
    bit done;
    int access_cycles;
    apb_lock.get(1);
    apb_transfer(0, ID, 32'h0, 4'h0, data, error, done, access_cycles);
    apb_lock.put(1);
    if (error || data != ID_VALUE)
      fail($sformatf("ID read %h (PSLVERR %0d), expected %h", data, error, ID_VALUE));
    if (access_cycles != 2)
      fail($sformatf("ID read completed in access cycle %0d, expected the second", access_cycles));
    lanes_seen = int'(data[11:8]);
  endtask

  // workload
  task automatic run_workload();
    int tiles = STREAM_TILES[MAX_RAND];
    int first = 2;
    real per_coefficient;
    load_set(0, 0, MAX);
    send_stream(MAX_RAND, 0, tiles, 0, 0);
    wait_drained(20000);
    if (tile_done_cycle.size() != tiles || tiles < first + 2)
      fail($sformatf("%0d tiles came out of %0d, too few to measure", tile_done_cycle.size(), tiles));
    else begin
      per_coefficient = real'(tile_done_cycle[tiles - 1] - tile_done_cycle[first]) / real'((tiles - 1 - first) * TILE);
      $display("FIGURE cycles_per_coefficient %0.3f", per_coefficient);
      if (per_coefficient > FRAME_CYCLES + 0.01)
        fail($sformatf("%0.3f cycles per coefficient between tiles %0d and %0d, expected %0d",
                       per_coefficient, first, tiles - 1, FRAME_CYCLES));
    end
    $display("FIGURE lanes %0d", lanes_seen);
    read_expect(STATUS, idle_status(0, 0), 32'hFFFF_FFFF, "after the workload");
  endtask

  // back-pressure
  task automatic hold_out_ready(input bit value, input int cycles);
    @(negedge core_clk);
    out_ready = value;
    repeat (cycles - 1) @(negedge core_clk);
  endtask

  task automatic drive_out_ready(input int tiles);
    logic [31:0] status;
    bit error;
    bit long_stop_done = 0;
    while (tile_done_cycle.size() < tiles) begin
      if (!long_stop_done && tile_done_cycle.size() >= 2) begin
        // long enough for both output buffers to fill and the pipeline to stall
        hold_out_ready(0, 3 * TILE * FRAME_CYCLES);
        apb_read(STATUS, status, error);
        if (error || !status[STALL] || !status[BUSY])
          fail($sformatf("STATUS %h after %0d cycles with out_ready low, expected BUSY and STALL", status, 3 * TILE * FRAME_CYCLES));
        long_stop_done = 1;
      end else begin
        int pick = random_range(0, 99);
        if (pick < 55)
          hold_out_ready(1, random_range(1, 40));
        else if (pick < 85)
          hold_out_ready(0, random_range(1, 3));
        else
          hold_out_ready(0, random_range(4, 400));
      end
    end
    hold_out_ready(1, 1);
  endtask

  task automatic run_backpressure();
    int tiles = STREAM_TILES[MAX_RAND];
    load_set(0, 0, MAX);
    gap_percent = 20;
    gap_max = 16;
    fork
      send_stream(MAX_RAND, 0, tiles, 0, 0);
      drive_out_ready(tiles);
    join
    wait_drained(20000);
    if (tile_done_cycle.size() != tiles)
      fail($sformatf("%0d tiles came out of %0d", tile_done_cycle.size(), tiles));
    read_expect(STATUS, idle_status(0, 0), 32'hFFFF_FFFF, "after back-pressure");
  endtask

  // input starvation
  task automatic run_starve();
    load_set(0, 0, MID);
    send_stream(MID_RAND, 0, 1, 0, 0);
    repeat (100) @(posedge core_clk);
    read_expect(STATUS, status_bit(BUSY), status_bit(BUSY) | status_bit(STALL), "while the only tile is computed");
    wait_drained(6 * TILE * FRAME_CYCLES);
    read_expect(STATUS, idle_status(0, 0), 32'hFFFF_FFFF, "after the only tile");
    repeat (2000) @(posedge core_clk);
    send_stream(MID_RAND, 1, 1, 0, 0);
    wait_drained(6 * TILE * FRAME_CYCLES);
    if (tile_done_cycle.size() != 2)
      fail($sformatf("%0d tiles came out of 2", tile_done_cycle.size()));
  endtask

  // smallest and largest sets
  task automatic run_minmax();
    tile_t tiles [$];
    load_set(1, 2, MIN);
    load_set(0, 0, MAX);
    tiles.push_back(make_tile(MIN_RAND, 0, 1, 2));
    tiles.push_back(make_tile(MIN_RAND, 1, 1, 2));
    tiles.push_back(make_tile(MAX_RAND, 0, 0, 0));
    tiles.push_back(make_tile(MAX_RAND, 1, 0, 0));
    tiles.push_back(make_tile(MIN_RAND, 0, 1, 2));
    send_tiles(tiles);
    wait_drained(20000);
    if (tile_done_cycle.size() != tiles.size())
      fail($sformatf("%0d tiles came out of %0d", tile_done_cycle.size(), tiles.size()));
    else
      $display("sru_tb: a change of set costs %0d cycles from min to max and %0d from max to min",
               tile_done_cycle[2] - tile_done_cycle[1] - TILE * FRAME_CYCLES - 16 * (SET_NQ[MAX] - SET_NQ[MIN]),
               tile_done_cycle[4] - tile_done_cycle[3] - TILE * FRAME_CYCLES - 16 * (SET_NQ[MIN] - SET_NQ[MAX]));
    read_expect(STATUS, idle_status(1, 2), 32'hFFFF_FFFF, "after the min and max tiles");
  endtask

  // alternating sets and banks
  task automatic rewrite_select_randomly();
    fork
      while (rewrites_on) begin
        repeat (random_range(200, 2000)) @(posedge core_clk);
        if (rewrites_on && select_valid)
          rewrite_select();
      end
    join_none
  endtask

  // tables stay at module level, since verilator loses the initial value of an automatic array
  // once its task has waited
  localparam int MIX_STREAM [4] = '{MAX_RAND, ALT_RAND, ALT2_RAND, MAX_RAND};
  localparam int MIX_BANK [4] = '{0, 0, 1, 1};
  localparam int MIX_SLOT [4] = '{0, 1, 0, 2};

  task automatic run_alternate();
    tile_t tiles [$];
    int next_index [STREAMS];
    logic [31:0] status;
    bit error;

    load_set(0, 0, MAX);
    load_set(0, 1, ALT);
    load_set(1, 0, ALT2);
    load_set(1, 2, MAX);

    // random mix, with changes written at random points of the previous tile
    for (int stream = 0; stream < STREAMS; stream++)
      next_index[stream] = 0;
    for (int k = 0; k < 12; k++) begin
      int pick = random_range(0, 3);
      tiles.push_back(make_tile(MIX_STREAM[pick], next_index[MIX_STREAM[pick]], MIX_BANK[pick], MIX_SLOT[pick]));
      next_index[MIX_STREAM[pick]]++;
    end
    gap_percent = 5;
    gap_max = 4;
    select_jitter = 1;
    select_jitter_max = 300;
    rewrites_on = 1;
    rewrite_select_randomly();
    send_tiles(tiles);
    rewrites_on = 0;
    wait_drained(30000);
    select_jitter = 0;

    // reload and select again
    send_stream(MAX_RAND, 5, 1, 0, 0);
    wait_drained(10000);
    write_select(select_word(1, 0, ALT2));
    wait_status(BANK0_IN_USE, 0, 20, "once SELECT named bank 1 and bank 0 had no tile");
    load_set(0, 0, ALT);
    write_select(select_word(0, 0, ALT));
    send_stream(ALT_RAND, 1, 1, 0, 0);
    wait_drained(10000);

    // a queued tile keeps its bank
    send_stream(MAX_RAND, 6, 2, 1, 2);
    write_select(select_word(0, 1, ALT));
    write_bank_data(~image[MAX * SET_WORDS + TABLE_WORD]);
    write_register(BANK_CMD, bank_command(1, 1, 2 * SET_WORDS + TABLE_WORD), 1, 4'hF, "loading bank 1 under a queued tile");
    write_register(BANK_CMD, bank_command(0, 1, 2 * SET_WORDS + TABLE_WORD), 1, 4'hF, "reading bank 1 under a queued tile");
    for (int j = 0; j < 4; j++)
      read_expect(BANK_DATA + 12'(4 * j), bank_data[j], 32'hFFFF_FFFF, "after rejected bank commands");
    apb_read(STATUS, status, error);
    if (error || !status[BUSY] || !status[BANK0_IN_USE] || !status[BANK1_IN_USE] || !status[CHANGE_PENDING])
      fail($sformatf("STATUS %h with a queued tile on bank 1 and SELECT on bank 0", status));
    send_stream(ALT_RAND, 0, 1, 0, 1);
    wait_status(BANK1_IN_USE, 0, 400, "after the queued tiles of bank 1 finished");
    bank_read(1, 2 * SET_WORDS + TABLE_WORD, image[MAX * SET_WORDS + TABLE_WORD]);
    wait_drained(20000);
    if (tile_done_cycle.size() != 17)
      fail($sformatf("%0d tiles came out of 17", tile_done_cycle.size()));
    read_expect(STATUS, idle_status(0, 1), 32'hFFFF_FFFF, "after the alternating tiles");
  endtask

  // bank guard
  task automatic run_bankguard();
    logic [31:0] status;
    logic [127:0] garbage = {4{32'h0F0F_0F0F}};
    bit error;

    load_set(0, 0, MAX);
    load_set(1, 1, MID);
    write_select(select_word(0, 0, MAX));
    driver_done = 0;
    fork
      begin
        send_stream(MAX_RAND, 0, 3, 0, 0);
        driver_done = 1;
      end
    join_none
    while (input_count == 0)
      @(posedge core_clk);

    // active bank
    write_bank_data(garbage);
    write_register(BANK_CMD, bank_command(1, 0, TABLE_WORD), 1, 4'hF, "writing the active bank");
    read_expect(BANK_CMD, bank_command(1, 0, TABLE_WORD), 32'hFFFF_FFFF, "after a rejected command");
    write_register(BANK_CMD, bank_command(0, 0, 0), 1, 4'hF, "reading the active bank");
    for (int j = 0; j < 4; j++)
      read_expect(BANK_DATA + 12'(4 * j), garbage[32 * j +: 32], 32'hFFFF_FFFF, "after a rejected read");
    read_expect(STATUS, status_bit(BUSY) | status_bit(BANK0_IN_USE), 32'h1F, "while bank 0 runs");

    // the idle bank stays open during traffic
    bank_read(1, SET_WORDS + TABLE_WORD, image[MID * SET_WORDS + TABLE_WORD]);
    bank_read(1, SET_WORDS + 3, image[MID * SET_WORDS + 3]);
    read_expect(BANK_CMD, bank_command(0, 1, SET_WORDS + 3), 32'hFFFF_FFFF, "after a read command");
    while (!driver_done)
      @(posedge core_clk);

    // change of bank while tiles of bank 0 are queued
    write_select(select_word(1, 1, MID));
    write_bank_data(garbage);
    write_register(BANK_CMD, bank_command(1, 0, 0), 1, 4'hF, "writing bank 0 under queued tiles");
    write_register(BANK_CMD, bank_command(0, 0, TABLE_WORD), 1, 4'hF, "reading bank 0 under queued tiles");
    write_register(BANK_CMD, bank_command(1, 1, SET_WORDS), 1, 4'hF, "writing bank 1 named by SELECT");
    apb_read(STATUS, status, error);
    if (error || !status[BUSY] || !status[BANK0_IN_USE] || !status[BANK1_IN_USE] || !status[CHANGE_PENDING]
        || status[ACTIVE_BANK])
      fail($sformatf("STATUS %h with tiles of bank 0 queued and SELECT on bank 1", status));

    driver_done = 0;
    fork
      begin
        send_stream(MID_RAND, 0, 2, 1, 1);
        driver_done = 1;
      end
    join_none
    wait_status(BANK0_IN_USE, 0, 400, "after the tiles of bank 0 finished");
    bank_read(0, TABLE_WORD, image[MAX * SET_WORDS + TABLE_WORD]);
    bank_read(0, 0, image[MAX * SET_WORDS]);
    load_set(0, 1, ALT);
    write_register(BANK_CMD, bank_command(0, 1, SET_WORDS), 1, 4'hF, "reading bank 1 while it runs");
    while (!driver_done)
      @(posedge core_clk);
    wait_drained(20000);

    // the reloaded set and the untouched one
    send_stream(ALT_RAND, 0, 1, 0, 1);
    send_stream(MAX_RAND, 3, 1, 0, 0);
    wait_drained(20000);
    if (tile_done_cycle.size() != 7)
      fail($sformatf("%0d tiles came out of 7", tile_done_cycle.size()));
    read_expect(STATUS, idle_status(0, 0), 32'hFFFF_FFFF, "after the bank guard tiles");
  endtask

  // core reset alone
  task automatic run_reset_core();
    logic [31:0] selection = select_word(0, 0, MAX);
    logic [31:0] data;
    bit error;
    bit done;
    int waited = 0;
    int tiles_before;
    tile_t tiles [$];

    load_set(0, 0, MAX);
    write_select(selection);
    auto_select = 0;
    for (int k = 0; k < 6; k++)
      tiles.push_back(make_tile(MAX_RAND, k, 0, 0));
    tiles[0].early_last = 50;
    driver_done = 0;
    fork
      begin
        send_tiles(tiles);
        driver_done = 1;
      end
    join_none
    repeat (2 * input_beats_of(MAX_RAND)) @(posedge core_clk);
    read_expect(ERROR, 32'h1, 32'hFFFF_FFFF, "before the core reset");

    // a tile half received and, if one comes, another half sent
    while (!(input_count > 16 && input_count < input_total - 40 && (output_count > 8 || waited > 8000))) begin
      @(posedge core_clk);
      waited++;
    end
    tiles_before = tile_done_cycle.size();

    fork
      apb_access(0, SELECT, 32'h0, 4'h0, data, error, done);
      begin
        repeat (12) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 0;
      end
    join
    if (!done)
      fail("read of SELECT across the core reset was cut");
    else if (!error && data != (selection | VALID))
      fail($sformatf("read of SELECT across the core reset returned %h without PSLVERR", data));

    repeat (8) @(posedge apb_clk);
    read_expect(ID, ID_VALUE, 32'hFFFF_FFFF, "during the core reset");
    read_error(SELECT, "during the core reset");
    repeat (10) @(posedge apb_clk);
    @(negedge core_clk);
    core_rst_n = 1;

    // first access after the reset
    repeat (3) @(posedge core_clk);
    apb_access(0, SELECT, 32'h0, 4'h0, data, error, done);
    if (!done || (!error && data != 32'h0))
      fail($sformatf("first read of SELECT after the core reset returned %h (PSLVERR %0d)", data, error));
    read_expect(SELECT, 32'h0, 32'hFFFF_FFFF, "after the core reset");
    read_expect(STATUS, 32'h0, 32'hFFFF_FFFF, "after the core reset");
    read_expect(ERROR, 32'h2, 32'hFFFF_FFFF, "after the core reset, with in_valid held and no selection");
    repeat (300) @(posedge core_clk);
    if (!in_valid)
      fail("bench: in_valid is not held across the core reset");

    write_select(selection);
    while (!driver_done)
      @(posedge core_clk);
    wait_drained(30000);
    if (tile_done_cycle.size() < tiles_before + 2)
      fail($sformatf("only %0d tiles came out after the core reset", tile_done_cycle.size() - tiles_before));
    read_expect(STATUS, idle_status(0, 0), 32'hFFFF_FFFF, "after traffic resumed");
  endtask

  // apb reset alone
  task automatic pulse_apb_reset(input int delay, input int length);
    repeat (delay) @(posedge apb_clk);
    @(negedge core_clk);
    apb_rst_n = 0;
    repeat (length) @(posedge apb_clk);
    @(negedge core_clk);
    apb_rst_n = 1;
    repeat (3) @(posedge apb_clk);
  endtask

  task automatic run_reset_apb();
    logic [31:0] selection = select_word(0, 0, MAX);
    logic [31:0] data;
    logic [31:0] old_value = 32'h1111_2222;
    logic [31:0] new_value = 32'hA5A5_5A5A;
    bit error;
    bit done;

    load_set(0, 0, MAX);
    write_select(selection);
    driver_done = 0;
    fork
      begin
        send_stream(MAX_RAND, 0, 5, 0, 0);
        driver_done = 1;
      end
    join_none
    while (tile_done_cycle.size() == 0 && output_count < 20)
      @(posedge core_clk);

    // read held across the reset
    fork
      apb_access(0, SELECT, 32'h0, 4'h0, data, error, done);
      pulse_apb_reset(3, 10);
    join
    if (done && (error || data != (selection | VALID)))
      fail($sformatf("read of SELECT around the APB reset returned %h (PSLVERR %0d)", data, error));
    read_expect(SELECT, selection | VALID, 32'hFFFF_FFFF, "in the first access after the APB reset");

    // write held across the reset
    write_register(BANK_DATA + 8, old_value);
    fork
      apb_access(1, BANK_DATA + 8, new_value, 4'hF, data, error, done);
      pulse_apb_reset(4, 9);
    join
    apb_read(BANK_DATA + 8, data, error);
    if (error || !(data == new_value || (!done && data == old_value)))
      fail($sformatf("BANK_DATA2 reads %h after a write of %h around the APB reset (completed %0d)", data, new_value, done));
    bank_data_known = 0;
    read_expect(ID, ID_VALUE, 32'hFFFF_FFFF, "after the APB reset");
    read_expect(SELECT, selection | VALID, 32'hFFFF_FFFF, "after the APB reset");

    while (!driver_done)
      @(posedge core_clk);
    wait_drained(20000);
    if (tile_done_cycle.size() != 5)
      fail($sformatf("%0d tiles came out of 5 across APB resets", tile_done_cycle.size()));
    read_expect(STATUS, idle_status(0, 0), 32'hFFFF_FFFF, "after the APB resets");
  endtask

  // minimum resets swept over an APB access
  int sweep_cases = 0;
  int sweep_errors = 0;
  int sweep_cut = 0;

  function automatic logic [31:0] random_selection();
    return raw_select(random_range(0, 1), random_range(0, 2), random_range(1, 7), random_range(2, 8));
  endfunction

  task automatic reset_min_case(input int kind, input bit write, input int delay);
    bit core_hit = (kind != 1);
    bit apb_hit = (kind != 0);
    bit traffic = random_range(0, 7) == 0;
    logic [31:0] previous = traffic ? select_word(1, 2, MIN) : random_selection();
    tile_t tile = make_tile(MIN_RAND, random_range(0, 1), 1, 2);
    tile_t tiles [$];
    logic [31:0] value = random_selection();
    logic [31:0] filler = random32();
    logic [31:0] data;
    logic [31:0] readback;
    bit error;
    bit done;
    string where = $sformatf("(%s reset, %s, %0d core cycles into the access)",
                             kind == 0 ? "core" : kind == 1 ? "APB" : "both", write ? "write" : "read", delay);

    if (value == previous)
      value ^= 32'h1;
    write_select(previous);
    write_register(BANK_DATA, filler);
    if (traffic) begin
      tile.early_last = 3;
      tiles = {tile};
      send_tiles(tiles);
    end
    repeat (random_range(0, 3)) @(posedge apb_clk);

    fork
      apb_access(write, SELECT, value, write ? 4'hF : 4'h0, data, error, done);
      begin
        @(negedge apb_clk);
        repeat (delay) @(posedge core_clk);
        @(negedge core_clk);
        if (core_hit)
          core_rst_n = 0;
        if (apb_hit)
          apb_rst_n = 0;
        #(8 * APB_PERIOD);
        core_rst_n = 1;
        apb_rst_n = 1;
        repeat (3) @(posedge apb_clk);
      end
    join

    sweep_cases++;
    sweep_errors += int'(done && error);
    sweep_cut += int'(!done);
    if (done && !write && !error && data != (previous | VALID))
      fail($sformatf("read of SELECT returned %h without PSLVERR, true data %h %s", data, previous | VALID, where));
    if (done && error && !core_hit)
      fail($sformatf("access ended with PSLVERR with only the APB reset %s", where));

    // first access after the reset
    apb_read(SELECT, readback, error);
    if (error && core_hit)
      apb_read(SELECT, readback, error);
    if (error)
      fail($sformatf("read of SELECT after the reset ended with PSLVERR %s", where));
    else if (core_hit && !(readback == 32'h0 || (write && readback == (value | VALID))))
      fail($sformatf("SELECT reads %h after the core reset %s", readback, where));
    else if (!core_hit && !write && readback != (previous | VALID))
      fail($sformatf("SELECT reads %h after the APB reset, expected %h %s", readback, previous | VALID, where));
    else if (!core_hit && write && !(readback == (value | VALID) || (!done && readback == (previous | VALID))))
      fail($sformatf("SELECT reads %h after the APB reset, before %h, written %h %s", readback, previous, value, where));
    apb_read(BANK_DATA, data, error);
    if (error || !(data == filler || (core_hit && data == 32'h0)))
      fail($sformatf("BANK_DATA0 reads %h (PSLVERR %0d), expected %h %s", data, error, filler, where));
    bank_data_known = 0;
    if (core_hit) begin
      read_expect(STATUS, readback[31] ? status_bit(BANK0_IN_USE + int'(readback[0])) : 32'h0, 32'hFFFF_FFFF, where);
      read_expect(ERROR, 32'h0, 32'hFFFF_FFFF, where);
    end else if (traffic) begin
      wait_drained(2 * TILE * FRAME_CYCLES);
      clear_frame_error();
    end
  endtask

  task automatic run_reset_min();
    logic [31:0] data;
    bit error;
    bit done;
    longint start;
    int span;

    ready_rule_on = 0;
    load_set(1, 2, MIN);
    write_select(select_word(0, 0, MAX));
    start = cycle;
    apb_access(0, SELECT, 32'h0, 4'h0, data, error, done);
    span = int'(cycle - start) + 5;
    for (int kind = 0; kind < 3; kind++)
      for (int write = 0; write < 2; write++)
        for (int delay = 0; delay < span; delay++)
          reset_min_case(kind, write[0], delay);
    $display("sru_tb: %0d reset cases over %0d core cycles of an access, %0d accesses ended with PSLVERR, %0d were cut",
             sweep_cases, span, sweep_errors, sweep_cut);
  endtask

  // malformed input and register errors
  task automatic clear_frame_error();
    read_expect(ERROR, 32'h1, 32'hFFFF_FFFF, "after a framing error");
    write_register(ERROR, 32'h0);
    read_expect(ERROR, 32'h1, 32'hFFFF_FFFF, "after writing 0");
    write_register(ERROR, 32'h1, 0, 4'b1110);
    read_expect(ERROR, 32'h1, 32'hFFFF_FFFF, "after writing 1 without the strobe");
    write_register(ERROR, 32'hFFFF_FFFF, 0, 4'b0001);
    read_expect(ERROR, 32'h0, 32'hFFFF_FFFF, "after writing 1");
  endtask

  localparam logic [11:0] UNMAPPED [8] = '{12'h014, 12'h018, 12'h01C, 12'h030, 12'h03C, 12'h100, 12'h800, 12'hFFC};
  localparam logic [31:0] GOOD_SELECT [6] = '{32'h0000_0210, 32'h0000_0873, 32'h0000_0534,
                                              32'h0000_0271, 32'h0000_0812, 32'h0000_0645};

  task automatic run_malformed();
    tile_t tile;
    tile_t tiles [$];
    logic [31:0] data;
    bit error;
    bit done;

    // reset values
    read_expect(SELECT, 32'h0);
    read_expect(STATUS, 32'h0);
    read_expect(ERROR, 32'h0);
    read_expect(BANK_CMD, 32'h0);
    for (int j = 0; j < 4; j++)
      read_expect(BANK_DATA + 12'(4 * j), 32'h0);

    // read-only and unmapped offsets
    write_register(ID, 32'hFFFF_FFFF, 1);
    write_register(STATUS, 32'h0000_00FF, 1);
    read_expect(ID, ID_VALUE);
    read_expect(STATUS, 32'h0);
    for (int k = 0; k < 8; k++) begin
      read_error(UNMAPPED[k]);
      write_register(UNMAPPED[k], 32'hFFFF_FFFF, 1);
    end

    // selections out of range and partial strobes
    write_register(SELECT, raw_select(0, 3, 7, 8), 1);
    write_register(SELECT, raw_select(1, 1, 0, 5), 1);
    write_register(SELECT, raw_select(0, 0, 3, 0), 1);
    write_register(SELECT, raw_select(0, 0, 3, 1), 1);
    write_register(SELECT, raw_select(0, 2, 3, 9), 1);
    write_register(SELECT, raw_select(1, 0, 7, 15), 1);
    write_register(SELECT, raw_select(1, 2, 4, 6), 1, 4'b0111);
    write_register(SELECT, raw_select(1, 2, 4, 6), 1, 4'b1110);
    write_register(SELECT, raw_select(1, 2, 4, 6), 1, 4'b0000);
    read_expect(SELECT, 32'h0, 32'hFFFF_FFFF, "after rejected writes");
    repeat (50) @(posedge core_clk);

    // valid selections
    for (int k = 0; k < 6; k++) begin
      write_select(GOOD_SELECT[k]);
      read_expect(SELECT, GOOD_SELECT[k] | VALID);
    end
    write_register(SELECT, raw_select(0, 3, 7, 8), 1);
    write_register(SELECT, raw_select(0, 0, 7, 8), 1, 4'b1101);
    read_expect(SELECT, GOOD_SELECT[5] | VALID, 32'hFFFF_FFFF, "after rejected writes");
    read_expect(SELECT + 1, GOOD_SELECT[5] | VALID, 32'hFFFF_FFFF, "at offset 0x005");
    read_expect(SELECT + 3, GOOD_SELECT[5] | VALID, 32'hFFFF_FFFF, "at offset 0x007");

    // bank registers
    write_register(BANK_DATA, 32'hFFFF_FFFF);
    write_register(BANK_DATA, 32'h1234_5678, 0, 4'b0101);
    read_expect(BANK_DATA, 32'hFF34_FF78, 32'hFFFF_FFFF, "after a write with strobes 0101");
    write_register(BANK_DATA + 14, 32'hCAFE_F00D);
    read_expect(BANK_DATA + 12, 32'hCAFE_F00D, 32'hFFFF_FFFF, "after a write at offset 0x02E");
    write_register(BANK_CMD, bank_command(0, 0, 7), 1, 4'b0011);
    write_register(BANK_CMD, bank_command(0, 0, 7), 1, 4'b1110);
    read_expect(BANK_CMD, 32'h0, 32'hFFFF_FFFF, "after writes with partial strobes");
    read_expect(BANK_DATA, 32'hFF34_FF78, 32'hFFFF_FFFF, "after rejected commands");

    // reads with strobes set
    apb_access(0, BANK_DATA, 32'h5A5A_A5A5, 4'hF, data, error, done);
    if (!done || error || data != 32'hFF34_FF78)
      fail($sformatf("read of BANK_DATA0 with strobes 1111 returned %h (PSLVERR %0d), expected %h", data, error, 32'hFF34_FF78));
    read_expect(BANK_DATA, 32'hFF34_FF78, 32'hFFFF_FFFF, "after a read with strobes 1111");
    bank_data_known = 0;

    // framing errors, residues out of range and bits 31:28
    load_set(0, 0, MAX);
    send_stream(MAX_RAND, 0, 1, 0, 0);
    repeat (20) @(posedge core_clk);
    read_expect(ERROR, 32'h0, 32'hFFFF_FFFF, "after a well-formed tile");

    tile = make_tile(MAX_RAND, 1, 0, 0);
    tile.early_last = 100;
    tiles = {tile};
    send_tiles(tiles);
    repeat (20) @(posedge core_clk);
    clear_frame_error();

    tile = make_tile(MAX_RAND, 2, 0, 0);
    tile.late_last = 1;
    tiles = {tile};
    send_tiles(tiles);
    repeat (20) @(posedge core_clk);
    clear_frame_error();

    tile = make_tile(MAX_RAND, 3, 0, 0);
    tile.early_last = 0;
    tiles = {tile};
    send_tiles(tiles);
    repeat (20) @(posedge core_clk);
    clear_frame_error();

    tile = make_tile(MAX_EDGE, 0, 0, 0);
    tile.dirty = 1;
    tiles = {tile};
    send_tiles(tiles);
    repeat (20) @(posedge core_clk);
    read_expect(ERROR, 32'h0, 32'hFFFF_FFFF, "after a tile with bits 31:28 set");

    tile = make_tile(MAX_RAND, 4, 0, 0);
    tile.early_last = input_beats_of(MAX_RAND) - 2;
    tile.late_last = 1;
    tile.dirty = 1;
    tiles = {tile};
    send_tiles(tiles);
    repeat (20) @(posedge core_clk);
    clear_frame_error();

    send_stream(MAX_RAND, 5, 1, 0, 0);
    wait_drained(30000);
    read_expect(ERROR, 32'h0, 32'hFFFF_FFFF, "at the end");
    if (tile_done_cycle.size() != 7)
      fail($sformatf("%0d tiles came out of 7", tile_done_cycle.size()));
    read_expect(STATUS, idle_status(0, 0), 32'hFFFF_FFFF, "after the malformed tiles");
  endtask

  // bfv coefficients and edge values
  task automatic run_bfv();
    tile_t tiles [$];
    load_set(0, 0, MAX);
    for (int k = 0; k < STREAM_TILES[MAX_BFV]; k++)
      tiles.push_back(make_tile(MAX_BFV, k, 0, 0));
    for (int k = 0; k < STREAM_TILES[MAX_EDGE]; k++)
      tiles.push_back(make_tile(MAX_EDGE, k, 0, 0));
    gap_percent = 5;
    gap_max = 3;
    send_tiles(tiles);
    wait_drained(20000);
    if (tile_done_cycle.size() != tiles.size())
      fail($sformatf("%0d tiles came out of %0d", tile_done_cycle.size(), tiles.size()));
    read_expect(STATUS, idle_status(0, 0), 32'hFFFF_FFFF, "after the BFV tiles");
  endtask

  // in_valid with no selection
  task automatic hold_in_valid(input bit value, input int cycles);
    @(negedge core_clk);
    in_valid = value;
    in_last = 0;
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic run_no_selection();
    tile_t tile = make_tile(MIN_RAND, 0, 0, 0);
    tile_t tiles [$];
    logic [31:0] data;
    bit error;
    bit done;

    load_set(0, 0, MIN);
    read_expect(ERROR, 32'h0, 32'hFFFF_FFFF, "before in_valid");
    hold_in_valid(1, 20);
    read_expect(ERROR, 32'h2, 32'hFFFF_FFFF, "while in_valid is high with no selection");
    write_register(ERROR, 32'h2, 0, 4'b0001);
    read_expect(ERROR, 32'h2, 32'hFFFF_FFFF, "after writing 1 while in_valid is high with no selection");
    hold_in_valid(0, 20);

    // each bit cleared alone
    write_register(ERROR, 32'h2, 0, 4'b1110);
    read_expect(ERROR, 32'h2, 32'hFFFF_FFFF, "after writing bit 1 without the strobe of byte 0");
    write_register(ERROR, 32'h1, 0, 4'b0001);
    read_expect(ERROR, 32'h2, 32'hFFFF_FFFF, "after writing bit 0");
    write_register(ERROR, 32'h2, 0, 4'b0001);
    read_expect(ERROR, 32'h0, 32'hFFFF_FFFF, "after writing bit 1");

    // core reset, with in_valid high until the pin rises
    hold_in_valid(1, 20);
    read_expect(ERROR, 32'h2, 32'hFFFF_FFFF, "with in_valid high again");
    @(negedge core_clk);
    core_rst_n = 0;
    repeat (10) @(posedge apb_clk);
    @(negedge core_clk);
    core_rst_n = 1;
    in_valid = 0;
    apb_access(0, ERROR, 32'h0, 4'h0, data, error, done);
    if (!done || (!error && data != 32'h0))
      fail($sformatf("first read of ERROR after the core reset returned %h (PSLVERR %0d)", data, error));
    read_expect(ERROR, 32'h0, 32'hFFFF_FFFF, "after the core reset");

    // both bits
    hold_in_valid(1, 20);
    hold_in_valid(0, 1);
    write_select(select_word(0, 0, MIN));
    tile.early_last = 0;
    tiles = {tile};
    send_tiles(tiles);
    repeat (20) @(posedge core_clk);
    read_expect(ERROR, 32'h3, 32'hFFFF_FFFF, "after a framing error with NO_SELECTION set");
    write_register(ERROR, 32'h3, 0, 4'b0001);
    read_expect(ERROR, 32'h0, 32'hFFFF_FFFF, "after writing both bits");

    // valid selection
    tile = make_tile(MIN_RAND, 1, 0, 0);
    tile.late_last = 1;
    tiles = {tile};
    send_tiles(tiles);
    repeat (20) @(posedge core_clk);
    read_expect(ERROR, 32'h1, 32'hFFFF_FFFF, "after a framing error with a valid selection");
    write_register(ERROR, 32'h2, 0, 4'b0001);
    read_expect(ERROR, 32'h1, 32'hFFFF_FFFF, "after writing bit 1 with FRAME set");
    write_register(ERROR, 32'h1, 0, 4'b0001);

    send_stream(MIN_RAND, 0, 2, 0, 0);
    wait_drained(20000);
    read_expect(ERROR, 32'h0, 32'hFFFF_FFFF, "after tiles with a valid selection");
    if (tile_done_cycle.size() != 4)
      fail($sformatf("%0d tiles came out of 4", tile_done_cycle.size()));
    read_expect(STATUS, idle_status(0, 0), 32'hFFFF_FFFF, "after the tiles");
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed, %0d output beats checked", failures, beats_checked);
    $finish;
  endtask

  // watchdog
  initial begin
    #2ms;
    fail("watchdog: the run did not end within 2 ms");
    finish_run();
  end

  initial begin
    string test;
    int seed;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1;
    load_vectors();
    power_on_reset();
    check_id();
    $display("sru_tb: test %s, LANES %0d", test, LANES);
    case (test)
      "workload": run_workload();
      "backpressure": run_backpressure();
      "starve": run_starve();
      "minmax": run_minmax();
      "alternate": run_alternate();
      "bankguard": run_bankguard();
      "reset_core": run_reset_core();
      "reset_apb": run_reset_apb();
      "reset_min": run_reset_min();
      "malformed": run_malformed();
      "bfv": run_bfv();
      "no_selection": run_no_selection();
      default: fail($sformatf("unknown test %s", test));
    endcase
    $display("sru_tb: %0d output beats checked in %0d tiles", beats_checked, tile_done_cycle.size());
    finish_run();
  end

endmodule
