`timescale 1ps/1ps

module sru_apb_tb;

  localparam int APB_HALF = 2500;
  localparam int CORE_HALF = 500;
  localparam int DRIVE_DELAY = 100;
  localparam int RESET_LENGTH = 40000;
  localparam int CORE_FLAG_MARGIN = 20000;
  localparam int NORMAL_OPS = 3000;
  localparam int RESET_ROUNDS = 400;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_SELECT = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERROR = 12'h00c;
  localparam logic [11:0] ADDR_COMMAND = 12'h010;
  localparam logic [11:0] ADDR_DATA = 12'h020;

  typedef struct packed {
    logic        write;
    logic [11:0] addr;
    logic [31:0] wdata;
    logic [3:0]  strb;
  } op_t;

  typedef struct packed {
    logic             select_valid;
    logic             bank;
    logic [1:0]       set;
    logic [2:0]       nq;
    logic [3:0]       na;
    logic             frame;
    logic             no_selection;
    logic [7:0]       command_word;
    logic             command_bank;
    logic             command_write;
    logic [3:0][31:0] data;
    logic             data_loaded;
    logic [1:0]       held;
  } model_t;

  typedef struct packed {
    logic         error;
    logic [31:0]  rdata;
    logic         sram_write;
    logic         sram_access;
    logic         bank;
    logic [7:0]   word;
    logic [127:0] value;
  } outcome_t;

  // clocks and reset pins
  logic apb_clk = 1'b0;
  logic core_clk = 1'b0;
  logic apb_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic apb_rst;
  logic core_rst;

  sru_sync u_apb_reset_sync (
    .clk(apb_clk),
    .d(!apb_rst_n),
    .q(apb_rst)
  );

  sru_sync u_core_reset_sync (
    .clk(core_clk),
    .d(!core_rst_n),
    .q(core_rst)
  );

  // apb master
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [3:0]  pstrb = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  // core side inputs
  logic [1:0]  bank_held = '0;
  logic        busy_in = 1'b0;
  logic        pending_in = 1'b0;
  logic        active_bank_in = 1'b0;
  logic [1:0]  active_set_in = '0;
  logic        stall_in = 1'b0;
  logic        in_valid_in = 1'b0;
  logic        frame_error = 1'b0;
  logic        frame_collide = 1'b0;
  bit          collide_next = 1'b0;
  logic        selection_collide = 1'b0;
  bit          selection_collide_next = 1'b0;
  bit          selection_collide_forced = 1'b0;

  // interconnect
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
  sru_pkg::selection_t select;
  logic        select_valid;
  logic        select_written;
  logic [1:0]  bank_in_use;
  logic [1:0]  bank_ce;
  logic        bank_we;
  logic [7:0]  bank_addr;
  logic [127:0] bank_wdata;
  logic [127:0] bank0_rdata;
  logic [127:0] bank1_rdata;

  sru_apb_regs u_regs (
    .clk(apb_clk),
    .rst(apb_rst),
    .apb_psel(psel),
    .apb_penable(penable),
    .apb_pwrite(pwrite),
    .apb_paddr(paddr),
    .apb_pwdata(pwdata),
    .apb_pstrb(pstrb),
    .apb_prdata(prdata),
    .apb_pready(pready),
    .apb_pslverr(pslverr),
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

  sru_const_loader u_loader (
    .clk(core_clk),
    .rst(core_rst),
    .stall(stall_in),
    .in_valid(in_valid_in || selection_collide),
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
    .bank_in_use(bank_in_use),
    .busy(busy_in),
    .change_pending(pending_in),
    .active_bank(active_bank_in),
    .active_set(active_set_in),
    .frame_error(frame_error || frame_collide),
    .bank_ce(bank_ce),
    .bank_we(bank_we),
    .bank_addr(bank_addr),
    .bank_wdata(bank_wdata),
    .bank0_rdata(bank0_rdata),
    .bank1_rdata(bank1_rdata)
  );

  sru_sram u_bank0 (
    .clk(core_clk),
    .ce(bank_ce[0]),
    .we(bank_we),
    .addr(bank_addr),
    .wdata(bank_wdata),
    .rdata(bank0_rdata)
  );

  sru_sram u_bank1 (
    .clk(core_clk),
    .ce(bank_ce[1]),
    .we(bank_we),
    .addr(bank_addr),
    .wdata(bank_wdata),
    .rdata(bank1_rdata)
  );

  // results
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 40)
        $display("FAIL at %0t ps: %s", $time, what);
    end
  endfunction

  // monitors run every cycle, so only their failures are counted
  function automatic void watch(input bit ok, input string what);
    if (!ok)
      check(ok, what);
  endfunction

  // xorshift random source, so a seed gives the same run on any simulator
  longint unsigned random_state = 64'h9e3779b97f4a7c15;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    return random_word() % limit;
  endfunction

  // reference state
  model_t       model;
  logic [127:0] memory [2][256];
  int           expected_accesses [2];
  int           seen_accesses [2];
  int           expected_selects = 0;
  int           seen_selects = 0;

  function automatic logic [1:0] in_use(input model_t state);
    logic [1:0] named;
    named = state.select_valid ? (state.bank ? 2'b10 : 2'b01) : 2'b00;
    return state.held | named;
  endfunction

  function automatic logic [31:0] status_value(input model_t state);
    return {24'd0, stall_in, active_set_in, active_bank_in, pending_in, in_use(state), busy_in};
  endfunction

  function automatic model_t reset_state();
    model_t state;
    state = '0;
    return state;
  endfunction

  // one access against a model state: the state is updated and the response returned
  function automatic outcome_t predict(input op_t op, inout model_t state);
    outcome_t result;
    logic [9:0] word;
    logic [3:0] na;
    logic [1:0] use_now;
    result = '0;
    word = op.addr[11:2];
    use_now = in_use(state);
    if (word == 10'd0) begin
      result.error = op.write;
      result.rdata = op.write ? 32'd0 : sru_pkg::ID_VALUE;
    end else if (word == 10'd1) begin
      na = op.wdata[11:8];
      if (!op.write) begin
        result.rdata = {state.select_valid, 19'd0, state.na, 1'b0, state.nq, 1'b0, state.set, state.bank};
      end else if (op.strb != 4'hf || op.wdata[2:1] == 2'd3 || op.wdata[6:4] == 3'd0 || na < 2 || na > 8) begin
        result.error = 1'b1;
      end else begin
        state.select_valid = 1'b1;
        state.bank = op.wdata[0];
        state.set = op.wdata[2:1];
        state.nq = op.wdata[6:4];
        state.na = na;
      end
    end else if (word == 10'd2) begin
      result.error = op.write;
      result.rdata = op.write ? 32'd0 : status_value(state);
    end else if (word == 10'd3) begin
      if (!op.write) begin
        result.rdata = {30'd0, state.no_selection, state.frame};
      end else if (op.strb[0]) begin
        if (op.wdata[0])
          state.frame = 1'b0;
        if (op.wdata[1])
          state.no_selection = 1'b0;
      end
    end else if (word == 10'd4) begin
      if (!op.write) begin
        result.rdata = {15'd0, state.command_write, 7'd0, state.command_bank, state.command_word};
      end else if (op.strb != 4'hf || (op.wdata[16] && !state.data_loaded)) begin
        result.error = 1'b1;
      end else begin
        state.command_word = op.wdata[7:0];
        state.command_bank = op.wdata[8];
        state.command_write = op.wdata[16];
        if (use_now[op.wdata[8]]) begin
          result.error = 1'b1;
        end else begin
          result.sram_access = 1'b1;
          result.sram_write = op.wdata[16];
          result.bank = op.wdata[8];
          result.word = op.wdata[7:0];
          if (op.wdata[16]) begin
            result.value = state.data;
          end else begin
            state.data = memory[op.wdata[8]][op.wdata[7:0]];
            state.data_loaded = 1'b1;
          end
        end
      end
    end else if (word[9:2] == 8'd2) begin
      if (!op.write) begin
        result.rdata = state.data[word[1:0]];
      end else begin
        for (int b = 0; b < 4; b++) begin
          if (op.strb[b])
            state.data[word[1:0]][8*b +: 8] = op.wdata[8*b +: 8];
        end
        if (op.strb != 4'h0)
          state.data_loaded = 1'b1;
      end
    end else begin
      result.error = 1'b1;
    end
    if (result.error)
      result.rdata = '0;
    return result;
  endfunction

  function automatic void commit_memory(input outcome_t result);
    if (result.sram_access && result.sram_write)
      memory[result.bank][result.word] = result.value;
  endfunction

  // reference of ERROR.NO_SELECTION, with the set winning over a clear in the same core cycle
  logic no_selection_reference = 1'b0;
  logic error_sample;
  bit   error_sampled = 1'b0;
  int   selection_sets = 0;
  int   selection_clears = 0;
  int   selection_clears_met = 0;
  int   selection_pulses_met = 0;
  int   error_reads = 0;
  int   error_reads_set = 0;

  always @(posedge core_clk) begin
    if (core_rst) begin
      no_selection_reference <= 1'b0;
    end else if ((in_valid_in || selection_collide) && !select_valid) begin
      no_selection_reference <= 1'b1;
      selection_sets += !no_selection_reference;
      selection_clears_met += req_valid && req_write && req_addr == 10'd3 && req_strb[0] && req_wdata[1];
      selection_pulses_met += !in_valid_in && req_valid && req_write && req_addr == 10'd3 && req_strb[0] && req_wdata[1];
    end else if (req_valid && req_write && req_addr == 10'd3 && req_strb[0] && req_wdata[1]) begin
      no_selection_reference <= 1'b0;
      selection_clears += no_selection_reference;
    end
  end

  // the core side samples ERROR in the cycle that takes the read
  always @(negedge core_clk) begin
    if (req_valid && !req_write && req_addr == 10'd3) begin
      error_sample = no_selection_reference;
      error_sampled = 1'b1;
    end
  end

  function automatic logic [31:0] without_selection(input op_t op, input logic [31:0] rdata);
    if (!op.write && op.addr[11:2] == 10'd3)
      rdata[1] = 1'b0;
    return rdata;
  endfunction

  // apb transfer
  logic [63:0] transfer_start;
  logic [63:0] transfer_end;
  int          core_cycles_min = 1000;
  int          core_cycles_max = 0;

  task automatic apb_transfer(input op_t op, input int gap, output logic [31:0] rdata, output logic error, output int cycles);
    repeat (gap) begin
      @(posedge apb_clk);
      #DRIVE_DELAY;
    end
    psel = 1'b1;
    penable = 1'b0;
    pwrite = op.write;
    paddr = op.addr;
    pwdata = op.write ? op.wdata : random_word();
    pstrb = op.write ? op.strb : 4'h0;
    transfer_start = $time;
    error_sampled = 1'b0;
    @(posedge apb_clk);
    #DRIVE_DELAY;
    penable = 1'b1;
    cycles = 0;
    do begin
      @(negedge apb_clk);
      cycles++;
    end while (!pready && cycles < 400);
    check(pready, $sformatf("transfer to 0x%03h never completed", op.addr));
    rdata = prdata;
    error = pslverr;
    transfer_end = $time;
    if (pready && !error && !op.write && op.addr[11:2] == 10'd3) begin
      error_reads++;
      error_reads_set += rdata[1];
      if (error_sampled)
        check(rdata[1] == error_sample, $sformatf("ERROR read %08h, NO_SELECTION reference %b", rdata, error_sample));
      else
        check(1'b0, $sformatf("ERROR read %08h not seen on the core side", rdata));
    end
    @(posedge apb_clk);
    #DRIVE_DELAY;
    psel = 1'b0;
    penable = 1'b0;
  endtask

  function automatic bit is_local(input op_t op);
    return op.addr[11:2] == 10'd0 || !(op.addr[11:2] inside {[10'd1:10'd4], [10'd8:10'd11]})
        || (op.write && op.addr[11:2] == 10'd2)
        || (op.write && op.addr[11:2] inside {10'd1, 10'd4} && op.strb != 4'hf);
  endfunction

  // access against the model with an exact response
  task automatic access(input op_t op);
    outcome_t expect_result;
    logic [31:0] rdata;
    logic error;
    int cycles;
    model.no_selection = no_selection_reference;
    expect_result = predict(op, model);
    collide_next = op.write && op.addr[11:2] == 10'd3 && random_below(4) == 0;
    if (collide_next)
      model.frame = 1'b1;
    selection_collide_next = op.write && op.addr[11:2] == 10'd3 && (selection_collide_forced || random_below(4) == 0);
    apb_transfer(op, random_below(3), rdata, error, cycles);
    collide_next = 1'b0;
    selection_collide_next = 1'b0;
    check(error == expect_result.error && rdata == expect_result.rdata,
          $sformatf("%s 0x%03h data %08h strb %h: got %08h err %0d, expected %08h err %0d",
                    op.write ? "write" : "read", op.addr, op.wdata, op.strb, rdata, error,
                    expect_result.rdata, expect_result.error));
    if (is_local(op)) begin
      check(cycles == 2, $sformatf("local access to 0x%03h took %0d access cycles", op.addr, cycles));
    end else begin
      if (cycles < core_cycles_min)
        core_cycles_min = cycles;
      if (cycles > core_cycles_max)
        core_cycles_max = cycles;
    end
    commit_memory(expect_result);
    if (expect_result.sram_access)
      expected_accesses[expect_result.bank]++;
    if (op.write && op.addr[11:2] == 10'd1 && !expect_result.error)
      expected_selects++;
  endtask

  task automatic write_register(input logic [11:0] addr, input logic [31:0] value);
    op_t op;
    op.write = 1'b1;
    op.addr = addr;
    op.wdata = value;
    op.strb = 4'hf;
    access(op);
  endtask

  task automatic read_register(input logic [11:0] addr, output logic [31:0] value, output logic error);
    op_t op;
    int cycles;
    op = '0;
    op.addr = addr;
    apb_transfer(op, random_below(3), value, error, cycles);
  endtask

  // core side stimulus, changed only between transfers
  task automatic set_core_inputs(input logic [1:0] held);
    @(negedge core_clk);
    bank_held = held;
    busy_in = random_below(2);
    pending_in = random_below(2);
    active_bank_in = random_below(2);
    active_set_in = random_below(3);
    stall_in = random_below(2);
    in_valid_in = random_below(2);
    model.held = held;
    repeat (2) @(negedge core_clk);
    model.no_selection = no_selection_reference;
  endtask

  task automatic pulse_frame_error();
    @(negedge core_clk);
    frame_error = 1'b1;
    @(negedge core_clk);
    frame_error = 1'b0;
    model.frame = 1'b1;
  endtask

  function automatic logic [1:0] random_held();
    logic [1:0] held;
    held = '0;
    if (model.select_valid && random_below(3) == 0)
      held[model.bank] = 1'b1;
    return held & (model.held | (model.select_valid ? (model.bank ? 2'b10 : 2'b01) : 2'b00));
  endfunction

  function automatic logic [31:0] random_select_value(input bit fields_valid);
    logic [31:0] value;
    value = random_word();
    if (fields_valid) begin
      value[2:1] = random_below(3);
      value[6:4] = 1 + random_below(7);
      value[11:8] = 2 + random_below(7);
    end
    return value;
  endfunction

  function automatic op_t random_op();
    op_t op;
    int kind;
    logic [1:0] use_now;
    logic bank;
    op.write = random_below(2);
    op.wdata = random_word();
    op.strb = op.write ? 4'hf : 4'h0;
    if (op.write && random_below(8) == 0)
      op.strb = random_below(16);
    kind = random_below(100);
    if (kind < 5) begin
      op.addr = ADDR_ID;
    end else if (kind < 20) begin
      op.addr = ADDR_SELECT;
      op.wdata = random_select_value(random_below(4) != 0);
    end else if (kind < 27) begin
      op.addr = ADDR_STATUS;
    end else if (kind < 35) begin
      op.addr = ADDR_ERROR;
    end else if (kind < 57) begin
      op.addr = ADDR_COMMAND;
      use_now = in_use(model);
      bank = random_below(2);
      if (random_below(5) != 0 && use_now != 2'b11)
        bank = use_now[0] ? 1'b1 : (use_now[1] ? 1'b0 : bank);
      op.wdata[8] = bank;
      if (random_below(2) == 0)
        op.wdata[31:17] = '0;
    end else if (kind < 92) begin
      op.addr = ADDR_DATA + 12'(4 * random_below(4));
    end else begin
      case (random_below(3))
        0: op.addr = 12'(4 * (5 + random_below(3)));
        1: op.addr = 12'(4 * (12 + random_below(1012)));
        default: op.addr = 12'(4 * (4 + 4 * random_below(2)) + 12'h00c);
      endcase
    end
    op.addr[1:0] = random_below(4);
    return op;
  endfunction

  // monitors
  int          request_id = 0;
  int          acted_id = -1;
  int          response_id = -1;
  logic [31:0] response_rdata;
  logic        response_error;
  bit          token = 1'b0;
  logic [46:0] launch_payload;
  logic        ack_before = 1'b0;
  logic [32:0] ack_payload_before;

  always @(negedge apb_clk) begin
    if (apb_rst)
      watch(!pready, "apb_pready high during the apb reset");
    if (!(psel && penable && pready && !pwrite && !pslverr))
      watch(prdata == 32'd0, $sformatf("apb_prdata %08h outside a good read", prdata));
    if (xfer_start && !xfer_busy && !apb_rst) begin
      watch(!u_cdc.pending && !u_cdc.acknowledge, "request raised while the core side still answers an old one");
      request_id++;
      token = 1'b1;
      launch_payload = {xfer_write, xfer_addr, xfer_wdata, xfer_strb};
    end
    if (xfer_done && u_cdc.acknowledge_synced) begin
      watch(response_id == request_id, $sformatf("acknowledge of request %0d taken for request %0d", response_id, request_id));
      watch(xfer_rdata == response_rdata && xfer_error == response_error, "acknowledge payload changed before capture");
    end
  end

  always @(negedge core_clk) begin
    frame_collide = collide_next && req_valid && req_write && req_addr == 10'd3;
    selection_collide = selection_collide_next && req_valid && req_write && req_addr == 10'd3;
    if (core_rst) begin
      watch(!req_valid, "req_valid during the core reset");
      watch(bank_ce == 2'b00, "bank access during the core reset");
      bank_held = '0;
    end
    if (req_valid) begin
      watch(token, "core side acted twice on one request");
      watch({req_write, req_addr, req_wdata, req_strb} == launch_payload, "request payload changed while up");
      token = 1'b0;
      acted_id = request_id;
    end
    if (u_cdc.pending && rsp_valid && !core_rst) begin
      response_id = acted_id;
      response_rdata = rsp_rdata;
      response_error = rsp_error;
    end
    if (ack_before && u_cdc.acknowledge)
      watch({u_cdc.answer_rdata, u_cdc.answer_error} == ack_payload_before, "acknowledge payload changed while up");
    ack_before = u_cdc.acknowledge;
    ack_payload_before = {u_cdc.answer_rdata, u_cdc.answer_error};
    for (int b = 0; b < 2; b++) begin
      if (bank_ce[b]) begin
        watch(!bank_in_use[b], $sformatf("bank %0d accessed while in use", b));
        seen_accesses[b]++;
      end
    end
    if (select_written)
      seen_selects++;
  end

  // quiet-state checks of the core side outputs
  task automatic check_outputs();
    repeat (4) @(negedge core_clk);
    check(bank_in_use == in_use(model), $sformatf("bank_in_use %b, expected %b", bank_in_use, in_use(model)));
    check(select_valid == model.select_valid, "select_valid differs");
    if (model.select_valid)
      check(select == {model.bank, model.set, model.nq, model.na}, "select fields differ");
    check(seen_accesses[0] == expected_accesses[0] && seen_accesses[1] == expected_accesses[1],
          $sformatf("bank accesses %0d/%0d, expected %0d/%0d", seen_accesses[0], seen_accesses[1],
                    expected_accesses[0], expected_accesses[1]));
    check(seen_selects == expected_selects, $sformatf("select_written %0d, expected %0d", seen_selects, expected_selects));
  endtask

  // reset pins
  logic [63:0] core_fall;
  logic [63:0] core_rise;
  logic [63:0] apb_fall;
  logic [63:0] apb_rise;

  task automatic core_reset_pulse(input int unsigned delay);
    #(delay);
    core_rst_n = 1'b0;
    core_fall = $time;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    core_rise = $time;
  endtask

  task automatic apb_reset_pulse(input int unsigned delay);
    #(delay);
    apb_rst_n = 1'b0;
    apb_fall = $time;
    #(RESET_LENGTH);
    apb_rst_n = 1'b1;
    apb_rise = $time;
  endtask

  // registers that the resync reads back after a reset
  localparam int READBACK = 7;
  logic [11:0] readback_addr [READBACK] = '{ADDR_SELECT, ADDR_ERROR, ADDR_COMMAND, ADDR_DATA, ADDR_DATA + 4, ADDR_DATA + 8, ADDR_DATA + 12};

  function automatic bit state_matches(input model_t state, input logic [31:0] values [READBACK]);
    op_t op;
    model_t scratch;
    outcome_t result;
    for (int i = 0; i < READBACK; i++) begin
      op = '0;
      op.addr = readback_addr[i];
      scratch = state;
      result = predict(op, scratch);
      if (result.rdata != values[i])
        return 1'b0;
    end
    return 1'b1;
  endfunction

  int count_core_data = 0;
  int count_core_abort = 0;
  int count_core_after = 0;
  int count_apb_only = 0;
  int count_both = 0;

  task automatic reset_round();
    op_t op;
    op_t error_read;
    model_t prior;
    model_t after_old;
    model_t after_new;
    model_t fresh;
    outcome_t old_result;
    outcome_t new_result;
    logic [31:0] rdata;
    logic error;
    int cycles;
    int kind;
    int unsigned core_delay;
    int unsigned apb_delay;
    bit core_hit;
    bit apb_hit;
    bit late_start;
    bit allow_new;
    bit new_state_allowed;
    bit ambiguous_word;
    logic [127:0] word_choices [3];
    logic [31:0] values [READBACK];
    logic [31:0] word_parts [4];
    logic [127:0] word_read;
    bit match_found;

    // a state that differs from the reset values
    for (int k = 0; k < 4; k++)
      write_register(ADDR_DATA + 12'(4 * k), random_word() | 32'h1);
    write_register(ADDR_SELECT, random_select_value(1'b1));
    set_core_inputs(random_held());
    if (random_below(2) == 0)
      pulse_frame_error();

    // the access that the reset meets
    op = '0;
    op.write = random_below(2);
    op.wdata = random_word();
    op.strb = op.write ? 4'hf : 4'h0;
    case (random_below(7))
      0: op.addr = ADDR_SELECT;
      1: op.addr = ADDR_ERROR;
      2: op.addr = ADDR_DATA + 12'(4 * random_below(4));
      3: op.addr = ADDR_ID;
      4: op.addr = ADDR_STATUS;
      default: begin
        op.addr = ADDR_COMMAND;
        op.write = 1'b1;
        op.strb = 4'hf;
        op.wdata[8] = !model.bank;
      end
    endcase
    if (op.addr == ADDR_SELECT && op.write)
      op.wdata = random_select_value(1'b1);
    if (op.addr == ADDR_COMMAND)
      set_core_inputs('0);
    if (op.addr inside {ADDR_ID, ADDR_STATUS})
      op.write = 1'b0;

    kind = random_below(3);
    core_delay = random_below(75000);
    apb_delay = kind == 2 ? random_below(75000) : core_delay;
    core_fall = '1;
    core_rise = '0;
    apb_fall = '1;
    apb_rise = '0;
    model.no_selection = no_selection_reference;
    prior = model;

    fork
      apb_transfer(op, 0, rdata, error, cycles);
      if (kind != 1)
        core_reset_pulse(core_delay);
      if (kind != 0)
        apb_reset_pulse(apb_delay);
    join

    // settle until both flags are down
    wait (core_rst_n && apb_rst_n);
    #(CORE_FLAG_MARGIN + random_below(10000));
    @(posedge apb_clk);
    #DRIVE_DELAY;

    after_old = prior;
    old_result = predict(op, after_old);
    fresh = reset_state();
    after_new = fresh;
    new_result = predict(op, after_new);
    core_hit = kind != 1;
    apb_hit = kind != 0 && transfer_end > apb_fall && transfer_start < apb_rise + 15000;
    ambiguous_word = 1'b0;
    new_state_allowed = 1'b0;
    word_choices[0] = memory[op.wdata[8]][op.wdata[7:0]];
    word_choices[1] = word_choices[0];
    word_choices[2] = word_choices[0];
    model = fresh;

    if (!core_hit) begin
      count_apb_only += apb_hit;
      check(error == old_result.error && without_selection(op, rdata) == without_selection(op, old_result.rdata),
            $sformatf("apb reset: %s 0x%03h got %08h err %0d, expected %08h err %0d", op.write ? "write" : "read",
                      op.addr, rdata, error, old_result.rdata, old_result.error));
      model = after_old;
      commit_memory(old_result);
    end else if (transfer_end < core_fall) begin
      check(error == old_result.error && without_selection(op, rdata) == without_selection(op, old_result.rdata), "access before the core reset");
      commit_memory(old_result);
    end else if (transfer_start > core_rise + CORE_FLAG_MARGIN) begin
      check(error == new_result.error && without_selection(op, rdata) == without_selection(op, new_result.rdata), "access after the core reset");
      model = after_new;
      commit_memory(new_result);
    end else begin
      count_both += apb_hit;
      late_start = transfer_start > core_rise;
      allow_new = apb_hit || late_start;
      new_state_allowed = allow_new && !error;
      if (!error && !old_result.error && without_selection(op, rdata) == without_selection(op, old_result.rdata) && !late_start) begin
        count_core_data++;
      end else if (error && rdata == 32'd0) begin
        count_core_abort++;
      end else if (allow_new && !error && !new_result.error && without_selection(op, rdata) == without_selection(op, new_result.rdata)) begin
        count_core_after++;
      end else begin
        check(1'b0, $sformatf("core reset: %s 0x%03h got %08h err %0d, before %08h err %0d, after %08h err %0d",
                              op.write ? "write" : "read", op.addr, rdata, error, old_result.rdata, old_result.error,
                              new_result.rdata, new_result.error));
      end
      if (old_result.sram_access && old_result.sram_write) begin
        ambiguous_word = 1'b1;
        word_choices[1] = old_result.value;
      end
      if (allow_new && !error && new_result.sram_access && new_result.sram_write) begin
        ambiguous_word = 1'b1;
        word_choices[2] = new_result.value;
      end
    end

    // read back the core registers, which must match one allowed state
    for (int i = 0; i < READBACK; i++) begin
      read_register(readback_addr[i], values[i], error);
      check(!error, $sformatf("first accesses after reset: 0x%03h ended with an error", readback_addr[i]));
    end
    model.no_selection = no_selection_reference;
    after_new.no_selection = no_selection_reference;
    match_found = state_matches(model, values);
    if (!match_found && new_state_allowed && state_matches(after_new, values)) begin
      match_found = 1'b1;
      model = after_new;
    end
    check(match_found, $sformatf("registers after reset %08h %08h %08h %08h, expected %08h %08h %08h %08h",
                                 values[0], values[1], values[2], values[3],
                                 {model.select_valid, 19'd0, model.na, 1'b0, model.nq, 1'b0, model.set, model.bank},
                                 {30'd0, model.no_selection, model.frame}, {15'd0, model.command_write, 7'd0, model.command_bank, model.command_word},
                                 model.data[0]));
    if (!match_found) begin
      model.select_valid = values[0][31];
      model.bank = values[0][0];
      model.set = values[0][2:1];
      model.nq = values[0][6:4];
      model.na = values[0][11:8];
      model.frame = values[1][0];
      model.no_selection = values[1][1];
      model.command_word = values[2][7:0];
      model.command_bank = values[2][8];
      model.command_write = values[2][16];
      for (int k = 0; k < 4; k++)
        model.data[k] = values[3 + k];
    end
    set_core_inputs(model.held);

    // a clear of NO_SELECTION against a one-cycle in_valid, while no selection is valid
    if (!model.select_valid && random_below(2) == 0) begin
      selection_collide_forced = 1'b1;
      write_register(ADDR_ERROR, {30'd0, 1'b1, 1'(random_below(2))});
      selection_collide_forced = 1'b0;
      error_read = '0;
      error_read.addr = ADDR_ERROR;
      access(error_read);
    end

    // a bank write that met the core reset leaves the old word or a new one, never a mix
    if (ambiguous_word) begin
      set_core_inputs('0);
      if (model.select_valid)
        write_register(ADDR_SELECT, {20'd0, 4'd2, 1'b0, 3'd1, 1'b0, 2'd0, !op.wdata[8]});
      memory[op.wdata[8]][op.wdata[7:0]] = 'x;
      write_register(ADDR_COMMAND, {15'd0, 1'b0, 7'd0, op.wdata[8], op.wdata[7:0]});
      for (int k = 0; k < 4; k++) begin
        read_register(ADDR_DATA + 12'(4 * k), word_parts[k], error);
        check(!error, "bank data read back");
      end
      word_read = {word_parts[3], word_parts[2], word_parts[1], word_parts[0]};
      check(word_read === word_choices[0] || word_read === word_choices[1] || word_read === word_choices[2],
            $sformatf("bank word after reset %032h", word_read));
      memory[op.wdata[8]][op.wdata[7:0]] = word_read;
      model.data = word_read;
    end

    // the crossing keeps working
    for (int i = 0; i < 4; i++)
      access(random_op());
  endtask

  // stimulus
  int seed;
  int unsigned core_offset;

  initial begin
    logic [31:0] value;
    logic error;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 64'h9e3779b97f4a7c15 ^ (longint'(seed) * 64'hbf58476d1ce4e5b9);
    void'(random_word());
    core_offset = 1 + random_below(998);
    if (core_offset inside {100, 500, 600})
      core_offset += 37;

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

    // random bank contents
    for (int b = 0; b < 2; b++) begin
      for (int w = 0; w < 256; w++) begin
        memory[b][w] = {random_word(), random_word(), random_word(), random_word()};
      end
    end
    for (int w = 0; w < 256; w++) begin
      u_bank0.u_ram.mem[w] = memory[0][w];
      u_bank1.u_ram.mem[w] = memory[1][w];
    end
    expected_accesses = '{0, 0};
    seen_accesses = '{0, 0};

    #100000;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    #30000;
    @(posedge apb_clk);
    #DRIVE_DELAY;
    model = reset_state();

    // reset values
    read_register(ADDR_ID, value, error);
    check(value == sru_pkg::ID_VALUE && !error, $sformatf("ID %08h", value));
    for (int i = 0; i < READBACK; i++) begin
      read_register(readback_addr[i], value, error);
      check(value == 32'd0 && !error, $sformatf("reset value of 0x%03h is %08h", readback_addr[i], value));
    end

    // random traffic with firmware-like loads mixed in
    for (int n = 0; n < NORMAL_OPS; n++) begin
      case (random_below(12))
        0: set_core_inputs(random_held());
        1: pulse_frame_error();
        2: begin
          for (int k = 0; k < 4; k++)
            write_register(ADDR_DATA + 12'(4 * k), random_word());
          write_register(ADDR_COMMAND, {15'd0, 1'b1, 7'd0, 1'(random_below(2)), 8'(random_below(256))});
        end
        default: ;
      endcase
      access(random_op());
      if (n % 50 == 0)
        check_outputs();
    end
    check_outputs();
    $display("core register accesses took %0d to %0d apb cycles from setup to completion", core_cycles_min + 1, core_cycles_max + 1);

    // minimum-length resets at random phases
    for (int n = 0; n < RESET_ROUNDS; n++)
      reset_round();
    $display("core reset met an access: %0d completed with data, %0d aborted, %0d completed after the reset; apb reset alone met %0d, both met %0d",
             count_core_data, count_core_abort, count_core_after, count_apb_only, count_both);
    check(count_core_data > 0 && count_core_abort > 0 && count_apb_only > 0, "reset phases not all reached");
    $display("NO_SELECTION set %0d times, cleared %0d times, %0d clears met by a set (%0d by a one-cycle in_valid), %0d ERROR reads checked, %0d with it set",
             selection_sets, selection_clears, selection_clears_met, selection_pulses_met, error_reads, error_reads_set);
    check(selection_sets > 0 && selection_clears > 0 && selection_pulses_met > 0, "NO_SELECTION cases not all reached");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
