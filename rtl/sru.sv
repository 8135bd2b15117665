module sru
  import sru_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  // input stream
  input  logic         in_valid,
  input  logic         in_last,
  input  logic [127:0] in_data,
  output logic         in_ready,

  // output stream
  output logic         out_valid,
  output logic         out_last,
  output logic [127:0] out_data,
  input  logic         out_ready,

  // APB4
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // scan chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic core_rst_n_sync;
  logic apb_rst_n_sync;
  logic core_rst;
  logic apb_rst;

  sru_sync u_core_reset_sync (
    .clk(core_clk),
    .d(core_rst_n),
    .q(core_rst_n_sync)
  );

  sru_sync u_apb_reset_sync (
    .clk(apb_clk),
    .d(apb_rst_n),
    .q(apb_rst_n_sync)
  );

  assign core_rst = !core_rst_n_sync;
  assign apb_rst = !apb_rst_n_sync;

  // registers and crossing
  logic        xfer_start;
  logic        xfer_write;
  logic [9:0]  xfer_addr;
  logic [31:0] xfer_wdata;
  logic [3:0]  xfer_strb;
  logic        xfer_done;
  logic [31:0] xfer_rdata;
  logic        xfer_error;
  logic        xfer_busy;
  logic        core_in_reset;
  logic        req_valid;
  logic        req_write;
  logic [9:0]  req_addr;
  logic [31:0] req_wdata;
  logic [3:0]  req_strb;
  logic        rsp_valid;
  logic [31:0] rsp_rdata;
  logic        rsp_error;

  sru_apb_regs u_apb_regs (
    .clk(apb_clk),
    .rst(apb_rst),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .xfer_start(xfer_start),
    .xfer_write(xfer_write),
    .xfer_addr(xfer_addr),
    .xfer_wdata(xfer_wdata),
    .xfer_strb(xfer_strb),
    .xfer_done(xfer_done),
    .xfer_rdata(xfer_rdata),
    .xfer_error(xfer_error),
    .xfer_busy(xfer_busy),
    .core_in_reset(core_in_reset)
  );

  sru_cdc_handshake u_cdc (
    .apb_clk(apb_clk),
    .apb_rst(apb_rst),
    .core_clk(core_clk),
    .core_rst(core_rst),
    .xfer_start(xfer_start),
    .xfer_write(xfer_write),
    .xfer_addr(xfer_addr),
    .xfer_wdata(xfer_wdata),
    .xfer_strb(xfer_strb),
    .xfer_done(xfer_done),
    .xfer_rdata(xfer_rdata),
    .xfer_error(xfer_error),
    .xfer_busy(xfer_busy),
    .core_in_reset(core_in_reset),
    .req_valid(req_valid),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .req_strb(req_strb),
    .rsp_valid(rsp_valid),
    .rsp_rdata(rsp_rdata),
    .rsp_error(rsp_error)
  );

  // core-side registers and bank loader
  selection_t   select;
  logic         select_valid;
  logic         select_written;
  logic [1:0]   bank_held;
  logic         busy;
  logic         change_pending;
  logic         frame_error;
  logic         stall;
  logic [1:0]   loader_ce;
  logic         loader_we;
  logic [7:0]   loader_addr;
  logic [127:0] loader_wdata;
  logic [127:0] cbank0_rdata;
  logic [127:0] cbank1_rdata;
  selection_t   active_select;

  sru_const_loader u_const_loader (
    .clk(core_clk),
    .rst(core_rst),
    .stall(stall),
    .in_valid(in_valid),
    .req_valid(req_valid),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .req_strb(req_strb),
    .rsp_valid(rsp_valid),
    .rsp_rdata(rsp_rdata),
    .rsp_error(rsp_error),
    .select(select),
    .select_valid(select_valid),
    .select_written(select_written),
    .bank_held(bank_held),
    .bank_in_use(),
    .busy(busy),
    .change_pending(change_pending),
    .active_bank(active_select.bank),
    .active_set(active_select.set),
    .frame_error(frame_error),
    .bank_ce(loader_ce),
    .bank_we(loader_we),
    .bank_addr(loader_addr),
    .bank_wdata(loader_wdata),
    .bank0_rdata(cbank0_rdata),
    .bank1_rdata(cbank1_rdata)
  );

  // input port
  logic [1:0]       ibuf_filling;
  logic [1:0]       in_ibuf_ce;
  logic [7:0]       in_ibuf_addr;
  logic [127:0]     in_ibuf_wdata;
  logic [1:0]       tile_full;
  selection_t [1:0] tile_select;
  logic [1:0]       tile_fresh;
  logic [1:0]       tile_release;
  logic             in_busy;

  sru_in_port u_in_port (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_last(in_last),
    .in_data(in_data),
    .in_ready(in_ready),
    .select(select),
    .select_valid(select_valid),
    .select_written(select_written),
    .frame_error(frame_error),
    .ibuf_filling(ibuf_filling),
    .ibuf_ce(in_ibuf_ce),
    .ibuf_addr(in_ibuf_addr),
    .ibuf_wdata(in_ibuf_wdata),
    .tile_full(tile_full),
    .tile_select(tile_select),
    .tile_fresh(tile_fresh),
    .tile_release(tile_release),
    .busy(in_busy)
  );

  // sequencer
  logic [1:0]       seq_ibuf_ce;
  logic [7:0]       seq_ibuf_addr;
  logic [1:0]       operand_source;
  logic             operand_buffer;
  logic [1:0]       operand_field;
  logic [2:0]       operand_index;
  logic             operand_parity;
  logic             seq_cbank_ce;
  logic             seq_cbank_bank;
  logic [7:0]       seq_cbank_addr;
  logic             cbank_rd_bank;
  logic [LANES-1:0] lane_clear;
  logic [LANES-1:0] lane_last;
  logic             reducer_valid;
  logic [2:0]       reducer_select;
  logic [3:0]       reducer_entry;
  tag_t             reducer_tag;
  logic             table_we;
  logic [2:0]       table_word;
  logic             mb_we;
  logic             mb_word;
  logic             corr_issue;
  logic [2:0]       corr_index;
  logic             corr_parity;
  logic             corr_next_issue;
  logic [2:0]       corr_next_index;
  logic [5:0]       stage_coef;
  logic [2:0]       stage_nq;
  logic             obuf_free;
  logic             seq_busy;
  logic [1:0]       seq_bank_held;
  logic             seq_change_pending;

  sru_sequencer u_sequencer (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .stall(stall),
    .tile_full(tile_full),
    .tile_select(tile_select),
    .tile_fresh(tile_fresh),
    .tile_release(tile_release),
    .ibuf_ce(seq_ibuf_ce),
    .ibuf_addr(seq_ibuf_addr),
    .operand_source(operand_source),
    .operand_buffer(operand_buffer),
    .operand_field(operand_field),
    .operand_index(operand_index),
    .operand_parity(operand_parity),
    .cbank_ce(seq_cbank_ce),
    .cbank_bank(seq_cbank_bank),
    .cbank_addr(seq_cbank_addr),
    .cbank_rd_bank(cbank_rd_bank),
    .lane_clear(lane_clear),
    .lane_last(lane_last),
    .reducer_valid(reducer_valid),
    .reducer_select(reducer_select),
    .reducer_entry(reducer_entry),
    .reducer_tag(reducer_tag),
    .table_we(table_we),
    .table_word(table_word),
    .mb_we(mb_we),
    .mb_word(mb_word),
    .corr_issue(corr_issue),
    .corr_index(corr_index),
    .corr_parity(corr_parity),
    .corr_next_issue(corr_next_issue),
    .corr_next_index(corr_next_index),
    .active_select(active_select),
    .stage_coef(stage_coef),
    .stage_nq(stage_nq),
    .obuf_free(obuf_free),
    .select(select),
    .busy(seq_busy),
    .bank_held(seq_bank_held),
    .change_pending(seq_change_pending)
  );

  // input buffers: the input port owns a buffer while it fills it
  logic [1:0]        ibuf_ce;
  logic [1:0][7:0]   ibuf_addr;
  logic [127:0]      ibuf0_rdata;
  logic [127:0]      ibuf1_rdata;

  for (genvar b = 0; b < 2; b++) begin : g_ibuf_mux
    assign ibuf_ce[b] = ibuf_filling[b] ? in_ibuf_ce[b] : seq_ibuf_ce[b];
    assign ibuf_addr[b] = ibuf_filling[b] ? in_ibuf_addr : seq_ibuf_addr;
  end

  sru_sram u_ibuf0 (
    .clk(core_clk),
    .ce(ibuf_ce[0]),
    .we(ibuf_filling[0]),
    .addr(ibuf_addr[0]),
    .wdata(in_ibuf_wdata),
    .rdata(ibuf0_rdata)
  );

  sru_sram u_ibuf1 (
    .clk(core_clk),
    .ce(ibuf_ce[1]),
    .we(ibuf_filling[1]),
    .addr(ibuf_addr[1]),
    .wdata(in_ibuf_wdata),
    .rdata(ibuf1_rdata)
  );

  // constant banks: the sequencer owns the bank it reads, the loader never touches a bank in use
  logic [1:0] seq_owns_cbank;
  logic [1:0] cbank_ce;
  logic [1:0] cbank_we;
  logic [1:0][7:0] cbank_addr;
  logic [127:0] cbank_word;

  assign seq_owns_cbank[0] = seq_cbank_ce && !seq_cbank_bank;
  assign seq_owns_cbank[1] = seq_cbank_ce && seq_cbank_bank;

  for (genvar b = 0; b < 2; b++) begin : g_cbank_mux
    assign cbank_ce[b] = seq_owns_cbank[b] || loader_ce[b];
    assign cbank_we[b] = !seq_owns_cbank[b] && loader_we;
    assign cbank_addr[b] = seq_owns_cbank[b] ? seq_cbank_addr : loader_addr;
  end

  sru_sram u_cbank0 (
    .clk(core_clk),
    .ce(cbank_ce[0]),
    .we(cbank_we[0]),
    .addr(cbank_addr[0]),
    .wdata(loader_wdata),
    .rdata(cbank0_rdata)
  );

  sru_sram u_cbank1 (
    .clk(core_clk),
    .ce(cbank_ce[1]),
    .we(cbank_we[1]),
    .addr(cbank_addr[1]),
    .wdata(loader_wdata),
    .rdata(cbank1_rdata)
  );

  assign cbank_word = cbank_rd_bank ? cbank1_rdata : cbank0_rdata;

  // broadcast and scratch
  logic        result_valid;
  logic [27:0] result_value;
  tag_t        result_tag;
  logic        next_result_valid;
  tag_t        next_result_tag;
  logic [27:0] operand;

  sru_broadcast u_broadcast (
    .clk(core_clk),
    .rst(core_rst),
    .stall(stall),
    .scan_en(scan_en),
    .source(operand_source),
    .buffer(operand_buffer),
    .field(operand_field),
    .index(operand_index),
    .parity(operand_parity),
    .ibuf0_rdata(ibuf0_rdata),
    .ibuf1_rdata(ibuf1_rdata),
    .result_valid(result_valid),
    .result_tag(result_tag),
    .result_value(result_value),
    .operand(operand)
  );

  // lanes
  logic [LANES-1:0][59:0] lane_sum;
  logic [LANES-1:0][59:0] lane_carry;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    sru_lane u_lane (
      .clk(core_clk),
      .rst(core_rst),
      .stall(stall),
      .scan_en(scan_en),
      .operand(operand),
      .constant(cbank_word[32*l +: 28]),
      .clear(lane_clear[l]),
      .last(lane_last[l]),
      .drain_sum(lane_sum[l]),
      .drain_carry(lane_carry[l])
    );
  end

  // reducer and correction
  logic [54:0]       corr_product;
  logic [14:0][27:0] modulus;
  logic              corrected_valid;
  logic [2:0]        corrected_index;
  logic [27:0]       corrected_value;

  sru_reducer u_reducer (
    .clk(core_clk),
    .rst(core_rst),
    .stall(stall),
    .scan_en(scan_en),
    .lane_sum(lane_sum),
    .lane_carry(lane_carry),
    .corr_product(corr_product),
    .in_valid(reducer_valid),
    .in_select(reducer_select),
    .in_entry(reducer_entry),
    .in_tag(reducer_tag),
    .table_we(table_we),
    .table_word(table_word),
    .table_data(cbank_word),
    .modulus(modulus),
    .out_valid(result_valid),
    .out_value(result_value),
    .out_tag(result_tag),
    .next_valid(next_result_valid),
    .next_tag(next_result_tag)
  );

  sru_sk_correct u_sk_correct (
    .clk(core_clk),
    .rst(core_rst),
    .stall(stall),
    .scan_en(scan_en),
    .modulus(modulus),
    .na(active_select.na),
    .mb_we(mb_we),
    .mb_word(mb_word),
    .mb_data(cbank_word),
    .result_valid(result_valid),
    .result_tag(result_tag),
    .result_value(result_value),
    .next_valid(next_result_valid),
    .next_tag(next_result_tag),
    .corr_issue(corr_issue),
    .corr_parity(corr_parity),
    .corr_next_issue(corr_next_issue),
    .corr_next_index(corr_next_index),
    .corr_product(corr_product),
    .out_valid(corrected_valid),
    .out_index(corrected_index),
    .out_value(corrected_value)
  );

  // output staging
  logic         stage_ce;
  logic         stage_buffer;
  logic [7:0]   stage_addr;
  logic [127:0] stage_wdata;
  logic         fill_buffer;
  logic         mark_full;
  logic         mark_buffer;
  logic [2:0]   mark_nq;
  logic         stage_busy;

  sru_out_stage u_out_stage (
    .clk(core_clk),
    .rst(core_rst),
    .stall(stall),
    .scan_en(scan_en),
    .coef(stage_coef),
    .nq(stage_nq),
    .result_valid(corrected_valid),
    .result_index(corrected_index),
    .result_value(corrected_value),
    .obuf_ce(stage_ce),
    .obuf_buffer(stage_buffer),
    .obuf_addr(stage_addr),
    .obuf_wdata(stage_wdata),
    .fill_buffer(fill_buffer),
    .mark_full(mark_full),
    .mark_buffer(mark_buffer),
    .mark_nq(mark_nq),
    .busy(stage_busy)
  );

  // output port
  logic [1:0]   obuf_full;
  logic [1:0]   port_obuf_ce;
  logic [7:0]   port_obuf_addr;
  logic [127:0] obuf0_rdata;
  logic [127:0] obuf1_rdata;

  sru_out_port u_out_port (
    .clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .out_ready(out_ready),
    .out_valid(out_valid),
    .out_last(out_last),
    .out_data(out_data),
    .mark_full(mark_full),
    .mark_buffer(mark_buffer),
    .mark_nq(mark_nq),
    .obuf_full(obuf_full),
    .obuf_ce(port_obuf_ce),
    .obuf_addr(port_obuf_addr),
    .obuf0_rdata(obuf0_rdata),
    .obuf1_rdata(obuf1_rdata)
  );

  assign obuf_free = !obuf_full[fill_buffer];

  // output buffers: the output port owns a full buffer, the staging fills the other
  logic [1:0]      obuf_ce;
  logic [1:0]      obuf_we;
  logic [1:0][7:0] obuf_addr;

  for (genvar b = 0; b < 2; b++) begin : g_obuf_mux
    assign obuf_ce[b] = obuf_full[b] ? port_obuf_ce[b] : stage_ce && stage_buffer == 1'(b);
    assign obuf_we[b] = !obuf_full[b];
    assign obuf_addr[b] = obuf_full[b] ? port_obuf_addr : stage_addr;
  end

  sru_sram u_obuf0 (
    .clk(core_clk),
    .ce(obuf_ce[0]),
    .we(obuf_we[0]),
    .addr(obuf_addr[0]),
    .wdata(stage_wdata),
    .rdata(obuf0_rdata)
  );

  sru_sram u_obuf1 (
    .clk(core_clk),
    .ce(obuf_ce[1]),
    .we(obuf_we[1]),
    .addr(obuf_addr[1]),
    .wdata(stage_wdata),
    .rdata(obuf1_rdata)
  );

  // status and bank guard
  assign busy = in_busy || seq_busy || stage_busy || (|obuf_full);
  assign change_pending = seq_change_pending
                          || (tile_full[0] || ibuf_filling[0]) && tile_select[0] != select
                          || (tile_full[1] || ibuf_filling[1]) && tile_select[1] != select;

  always_comb begin
    bank_held = seq_bank_held;
    for (int b = 0; b < 2; b++) begin
      if (tile_full[b] || ibuf_filling[b])
        bank_held[tile_select[b].bank] = 1'b1;
    end
  end

endmodule
