module sru_sequencer
  import sru_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  output logic                  stall,

  // tiles in the input buffers
  input  logic [1:0]            tile_full,
  input  selection_t [1:0]      tile_select,
  input  logic [1:0]            tile_fresh,
  output logic [1:0]            tile_release,

  // input buffer reads
  output logic [1:0]            ibuf_ce,
  output logic [7:0]            ibuf_addr,

  // broadcast select
  output logic [1:0]            operand_source,
  output logic                  operand_buffer,
  output logic [1:0]            operand_field,
  output logic [2:0]            operand_index,
  output logic                  operand_parity,

  // constant bank reads
  output logic                  cbank_ce,
  output logic                  cbank_bank,
  output logic [7:0]            cbank_addr,
  output logic                  cbank_rd_bank,

  // lanes
  output logic [LANES-1:0]      lane_clear,
  output logic [LANES-1:0]      lane_last,

  // reducer
  output logic                  reducer_valid,
  output logic [2:0]            reducer_select,
  output logic [3:0]            reducer_entry,
  output tag_t                  reducer_tag,
  output logic                  table_we,
  output logic [2:0]            table_word,
  output logic                  mb_we,
  output logic                  mb_word,

  // correction
  output logic                  corr_issue,
  output logic [2:0]            corr_index,
  output logic                  corr_parity,
  output logic                  corr_next_issue,
  output logic [2:0]            corr_next_index,
  output selection_t            active_select,

  // output staging
  output logic [5:0]            stage_coef,
  output logic [2:0]            stage_nq,
  input  logic                  obuf_free,

  // status
  input  selection_t            select,
  output logic                  busy,
  output logic [1:0]            bank_held,
  output logic                  change_pending
);

  localparam int F = FRAME_CYCLES;
  localparam int R_PASS_SLOTS = 7;

  localparam logic [1:0] SOURCE_ZERO = 2'd0;
  localparam logic [1:0] SOURCE_IBUF = 2'd1;
  localparam logic [1:0] SOURCE_V = 2'd2;
  localparam logic [1:0] SOURCE_Y = 2'd3;

  typedef struct packed {
    logic       valid;
    logic       buffer;
    logic [5:0] coef;
    logic       parity;
    selection_t select;
  } token_t;

  typedef struct packed {
    logic       valid;
    logic [2:0] select;
    logic [3:0] entry;
    tag_t       tag;
  } reduce_t;

  typedef struct packed {
    logic [1:0] source;
    logic       buffer;
    logic [1:0] field;
    logic [2:0] index;
    logic       parity;
  } operand_t;

  typedef struct packed {
    logic       ce;
    logic       bank;
    logic [7:0] addr;
  } cbank_t;

  typedef struct packed {
    logic       table_we;
    logic       mb_we;
    logic [3:0] word;
  } load_t;

  typedef struct packed {
    logic       issue;
    logic [2:0] index;
    logic       parity;
  } corr_t;

  function automatic logic [7:0] set_base(input logic [1:0] set);
    case (set)
      2'd1:    set_base = 8'(SET_WORDS);
      2'd2:    set_base = 8'(2 * SET_WORDS);
      default: set_base = 8'd0;
    endcase
  endfunction

  function automatic reduce_t reduce(input logic valid, input logic [2:0] lane, input logic [3:0] entry,
                                     input dest_t dest, input logic [2:0] index, input logic parity);
    reduce.valid = valid;
    reduce.select = lane;
    reduce.entry = entry;
    reduce.tag.dest = dest;
    reduce.tag.index = index;
    reduce.tag.parity = parity;
  endfunction

  // pipeline clock, held by the stall
  logic pipe_clk;

  sru_clock_gate u_pipe_gate (
    .clk(clk),
    .enable(rst || !stall),
    .scan_en(scan_en),
    .gclk(pipe_clk)
  );

  // frame counter
  logic [5:0] slot;
  logic       last_slot;
  logic       boundary;

  assign last_slot = slot == 6'(F - 1);
  assign boundary = last_slot && !stall;

  always_ff @(posedge pipe_clk) begin
    if (rst)
      slot <= '0;
    else if (last_slot)
      slot <= '0;
    else
      slot <= slot + 6'd1;
  end

  // tokens of stages V, W, A and R, and C
  token_t v_token;
  token_t w_token;
  token_t ar_token;
  token_t c_token;
  token_t next_token;
  logic   token_clk;

  sru_clock_gate u_token_gate (
    .clk(clk),
    .enable(rst || boundary),
    .scan_en(scan_en),
    .gclk(token_clk)
  );

  // next coefficient of the next full input buffer
  logic       read_buffer;
  logic [5:0] next_coef;
  logic       parity;
  logic       loaded_valid;
  logic       reload_done;
  selection_t candidate_select;
  logic       candidate_reload;
  logic       drained;
  logic       take;
  logic       start_reload;

  assign candidate_select = tile_select[read_buffer];
  assign candidate_reload = next_coef == 6'd0 && !reload_done
                            && (tile_fresh[read_buffer] || !loaded_valid || candidate_select != active_select);
  assign drained = !v_token.valid && !w_token.valid;
  assign take = tile_full[read_buffer] && !candidate_reload;
  assign start_reload = tile_full[read_buffer] && candidate_reload && drained;

  always_comb begin
    next_token.valid = take;
    next_token.buffer = read_buffer;
    next_token.coef = next_coef;
    next_token.parity = !parity;
    next_token.select = candidate_select;
  end

  always_ff @(posedge token_clk) begin
    if (rst) begin
      v_token <= '0;
      w_token <= '0;
      ar_token <= '0;
      c_token <= '0;
    end else begin
      v_token <= next_token;
      w_token <= v_token;
      ar_token <= w_token;
      c_token <= ar_token;
    end
  end

  // the reload shares its frame with the correction of the last coefficient of the old set,
  // so its first table write must come after that correction's last use of the tables
  localparam int RELOAD_SLOT = CORR_START + 20;

  logic       reload_armed;
  logic       reload_active;
  logic [3:0] reload_count;
  logic [7:0] reload_addr;
  selection_t reload_select;

  assign reload_active = reload_armed && slot >= 6'(RELOAD_SLOT);

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      read_buffer <= 1'b0;
      next_coef <= '0;
      parity <= 1'b0;
      loaded_valid <= 1'b0;
      reload_done <= 1'b0;
      active_select <= '0;
      reload_armed <= 1'b0;
      reload_count <= '0;
      reload_addr <= '0;
      reload_select <= '0;
    end else begin
      if (boundary) begin
        parity <= !parity;
        if (take) begin
          next_coef <= next_coef + 6'd1;
          reload_done <= 1'b0;
          if (next_coef == 6'd63)
            read_buffer <= !read_buffer;
        end
      end

      if (boundary && start_reload) begin
        reload_armed <= 1'b1;
        reload_done <= 1'b1;
        reload_count <= '0;
        reload_addr <= set_base(candidate_select.set) + 8'(TABLE_WORD);
        reload_select <= candidate_select;
      end else if (reload_active) begin
        reload_count <= reload_count + 4'd1;
        reload_addr <= reload_addr + 8'd1;
        if (reload_count == 4'd9) begin
          reload_armed <= 1'b0;
          loaded_valid <= 1'b1;
          active_select <= reload_select;
        end
      end
    end
  end

  // the input buffer is free once phase W of coefficient 63 has read it
  assign tile_release[0] = boundary && w_token.valid && w_token.coef == 6'd63 && !w_token.buffer;
  assign tile_release[1] = boundary && w_token.valid && w_token.coef == 6'd63 && w_token.buffer;

  // stall before coefficient 0 of a tile enters C while its output buffer is still full.
  // the decision is taken at slot F-2 so that the pipeline holds in the last slot, where every
  // SRAM word in flight belongs to a slot past BUSY_SLOTS and is zero or unused.
  always_ff @(posedge clk) begin
    if (rst)
      stall <= 1'b0;
    else
      stall <= (stall || slot == 6'(F - 2)) && ar_token.valid && ar_token.coef == 6'd0 && !obuf_free;
  end

  // slot decode
  logic [1:0]       d_ibuf_ce;
  logic [7:0]       d_ibuf_addr;
  operand_t         d_operand;
  cbank_t           d_cbank;
  load_t            d_load;
  logic [LANES-1:0] d_clear;
  logic [LANES-1:0] d_last;
  reduce_t          d_reduce;
  corr_t            d_corr;

  always_comb begin
    int   offset;
    int   m;
    int   o;
    logic present;

    offset = 0;
    m = 0;
    o = 0;
    present = 1'b0;
    d_ibuf_ce = '0;
    d_ibuf_addr = '0;
    d_operand = '0;
    d_clear = '0;
    d_last = '0;
    d_reduce = reduce(1'b0, 3'd0, 4'd0, DEST_NONE, 3'd0, 1'b0);
    d_corr = '0;

    // phase V
    if (slot < 6'd7) begin
      present = v_token.valid && 3'(slot) < v_token.select.nq;
      d_ibuf_ce[v_token.buffer] = present;
      d_ibuf_addr = {1'b0, 3'(slot), v_token.coef[5:2]};
      d_operand.source = present ? SOURCE_IBUF : SOURCE_ZERO;
      d_operand.buffer = v_token.buffer;
      d_operand.field = v_token.coef[1:0];
      d_clear[0] = 1'b1;
      d_last[0] = 1'b1;
      d_reduce = reduce(present, 3'd0, 4'(slot), DEST_V, 3'(slot), v_token.parity);
    end

    for (int p = 0; p < PASSES; p++) begin
      // phase W, pass p
      if (int'(slot) >= W_START + p * W_PASS_SLOTS && int'(slot) < W_START + (p + 1) * W_PASS_SLOTS) begin
        offset = int'(slot) - W_START - p * W_PASS_SLOTS;
        if (offset == 0)
          d_clear = '1;
        if (offset < 7) begin
          d_operand.source = w_token.valid ? SOURCE_V : SOURCE_ZERO;
          d_operand.index = 3'(offset);
          d_operand.parity = w_token.parity;
        end else begin
          m = p * LANES + offset - 7;
          present = w_token.valid && m < int'(w_token.select.na);
          d_ibuf_ce[w_token.buffer] = present;
          d_ibuf_addr = {4'(w_token.select.nq) + 4'(m), w_token.coef[5:2]};
          d_operand.source = present ? SOURCE_IBUF : SOURCE_ZERO;
          d_operand.buffer = w_token.buffer;
          d_operand.field = w_token.coef[1:0];
          d_last[offset - 7] = 1'b1;
          d_reduce = reduce(present, 3'(offset - 7), 4'(7 + m), m < 8 ? DEST_Y : DEST_NONE, 3'(m), w_token.parity);
        end
      end

      // phases A and R, pass p
      if (int'(slot) >= R_START + p * R_PASS_SLOTS
          && int'(slot) < R_START + (p + 1) * R_PASS_SLOTS + (p == PASSES - 1 ? 1 : 0)) begin
        offset = int'(slot) - R_START - p * R_PASS_SLOTS;
        if (offset == 0)
          d_clear = '1;
        d_operand.source = ar_token.valid ? SOURCE_Y : SOURCE_ZERO;
        d_operand.index = offset == 7 ? 3'(ar_token.select.na - 4'd1) : 3'(offset);
        d_operand.parity = ar_token.parity;
        for (int l = 0; l < LANES; l++) begin
          o = p * LANES + l;
          if ((o < 7 && offset == 6) || (o == 7 && offset == 7))
            d_last[l] = 1'b1;
        end
      end

      // reducer reads of pass p of phases A and R
      for (int l = 0; l < LANES; l++) begin
        o = p * LANES + l;
        if (int'(slot) == R_START + p * R_PASS_SLOTS + 6 + l) begin
          if (o < 7)
            d_reduce = reduce(ar_token.valid && o < int'(ar_token.select.nq), 3'(l), 4'(o), DEST_R, 3'(o),
                              ar_token.parity);
          else if (o == 7)
            d_reduce = reduce(ar_token.valid, 3'(l), 4'd6 + ar_token.select.na, DEST_ALPHA, 3'd0,
                              ar_token.parity);
        end
      end
    end

    // correction of output i, reduced while W pass 1 broadcasts v
    if (int'(slot) >= CORR_START && int'(slot) < CORR_START + 7) begin
      offset = int'(slot) - CORR_START;
      present = c_token.valid && offset < int'(c_token.select.nq);
      d_reduce = reduce(present, 3'(LANES), 4'(offset), DEST_P, 3'(offset), c_token.parity);
      d_corr.issue = present;
      d_corr.index = 3'(offset);
      d_corr.parity = c_token.parity;
    end
  end

  // constant bank: one word per slot while a token needs it, or the reload
  always_comb begin
    d_load = '0;
    if (reload_active) begin
      d_cbank.ce = 1'b1;
      d_cbank.bank = reload_select.bank;
      d_cbank.addr = reload_addr;
      d_load.table_we = reload_count < 4'd8;
      d_load.mb_we = reload_count >= 4'd8;
      d_load.word = reload_count;
    end else begin
      d_cbank.ce = v_token.valid || w_token.valid || ar_token.valid;
      d_cbank.bank = active_select.bank;
      d_cbank.addr = set_base(active_select.set) + 8'(slot);
    end
  end

  // control pipeline: every slot control travels to its own cycle
  logic [7:0]              ibuf_addr_pipe;
  logic [1:0]              ibuf_ce_pipe;
  operand_t [1:0]          operand_pipe;
  cbank_t [1:0]            cbank_pipe;
  logic [2:0]              rd_bank_pipe;
  load_t [2:0]             load_pipe;
  logic [2:0][LANES-1:0]   clear_pipe;
  logic [2:0][LANES-1:0]   last_pipe;
  corr_t [4:0]             corr_pipe;
  reduce_t [6:0]           reduce_pipe;

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      ibuf_ce_pipe <= '0;
      ibuf_addr_pipe <= '0;
      operand_pipe <= '0;
      cbank_pipe <= '0;
      rd_bank_pipe <= '0;
      load_pipe <= '0;
      clear_pipe <= '0;
      last_pipe <= '0;
      corr_pipe <= '0;
      reduce_pipe <= '0;
    end else begin
      ibuf_ce_pipe <= d_ibuf_ce;
      ibuf_addr_pipe <= d_ibuf_addr;
      operand_pipe <= {operand_pipe[0], d_operand};
      cbank_pipe <= {cbank_pipe[0], d_cbank};
      rd_bank_pipe <= {rd_bank_pipe[1:0], d_cbank.bank};
      load_pipe <= {load_pipe[1:0], d_load};
      clear_pipe <= {clear_pipe[1:0], d_clear};
      last_pipe <= {last_pipe[1:0], d_last};
      corr_pipe <= {corr_pipe[3:0], d_corr};
      reduce_pipe <= {reduce_pipe[5:0], d_reduce};
    end
  end

  assign ibuf_ce = ibuf_ce_pipe;
  assign ibuf_addr = ibuf_addr_pipe;

  assign operand_source = operand_pipe[1].source;
  assign operand_buffer = operand_pipe[1].buffer;
  assign operand_field = operand_pipe[1].field;
  assign operand_index = operand_pipe[1].index;
  assign operand_parity = operand_pipe[1].parity;

  assign cbank_ce = cbank_pipe[1].ce;
  assign cbank_bank = cbank_pipe[1].bank;
  assign cbank_addr = cbank_pipe[1].addr;
  assign cbank_rd_bank = rd_bank_pipe[2];

  assign table_we = load_pipe[2].table_we;
  assign mb_we = load_pipe[2].mb_we;
  assign table_word = load_pipe[2].word[2:0];
  assign mb_word = load_pipe[2].word[0];

  assign lane_clear = clear_pipe[2];
  assign lane_last = last_pipe[2];

  assign corr_issue = corr_pipe[4].issue;
  assign corr_index = corr_pipe[4].index;
  assign corr_parity = corr_pipe[4].parity;
  assign corr_next_issue = corr_pipe[3].issue;
  assign corr_next_index = corr_pipe[3].index;

  assign reducer_valid = reduce_pipe[6].valid;
  assign reducer_select = reduce_pipe[6].select;
  assign reducer_entry = reduce_pipe[6].entry;
  assign reducer_tag = reduce_pipe[6].tag;

  // output staging follows the correction stage
  assign stage_coef = c_token.coef;
  assign stage_nq = c_token.select.nq;

  // status
  assign busy = v_token.valid || w_token.valid || ar_token.valid || c_token.valid || reload_armed;

  token_t [3:0] tokens;

  assign tokens = {c_token, ar_token, w_token, v_token};

  always_comb begin
    bank_held = '0;
    change_pending = 1'b0;
    for (int t = 0; t < 4; t++) begin
      if (tokens[t].valid) begin
        bank_held[tokens[t].select.bank] = 1'b1;
        if (tokens[t].select != select)
          change_pending = 1'b1;
      end
    end
    if (reload_armed)
      bank_held[reload_select.bank] = 1'b1;
  end

endmodule
