module sru_const_loader (
  input  logic                clk,
  input  logic                rst,
  input  logic                stall,
  input  logic                in_valid,

  // requests from the crossing
  input  logic                req_valid,
  input  logic                req_write,
  input  logic [9:0]          req_addr,
  input  logic [31:0]         req_wdata,
  input  logic [3:0]          req_strb,
  output logic                rsp_valid,
  output logic [31:0]         rsp_rdata,
  output logic                rsp_error,

  // selection
  output sru_pkg::selection_t select,
  output logic                select_valid,
  output logic                select_written,
  input  logic [1:0]          bank_held,
  output logic [1:0]          bank_in_use,

  // status
  input  logic                busy,
  input  logic                change_pending,
  input  logic                active_bank,
  input  logic [1:0]          active_set,
  input  logic                frame_error,

  // constant banks
  output logic [1:0]          bank_ce,
  output logic                bank_we,
  output logic [7:0]          bank_addr,
  output logic [127:0]        bank_wdata,
  input  logic [127:0]        bank0_rdata,
  input  logic [127:0]        bank1_rdata
);

  logic              hit_select;
  logic              hit_status;
  logic              hit_error;
  logic              hit_command;
  logic              hit_data;
  logic              mapped;
  logic              full_strobe;
  logic              fields_valid;
  logic              command_free;
  logic              data_missing;
  logic              reject;
  logic              select_update;
  logic              command_update;
  logic              error_clear;
  logic              selection_clear;
  logic              start_access;
  logic [31:0]       read_value;

  logic              frame_flag;
  logic              no_selection;
  logic              data_loaded;
  logic [7:0]        command_word;
  logic              command_bank;
  logic              command_write;
  logic [3:0][31:0]  bank_data;
  logic [1:0]        access_ce;
  logic              access_write;
  logic              access_cycle;
  logic              capture_cycle;
  logic              capture_read;
  logic [31:0]       strobe_mask;

  // request decode
  assign hit_select = req_addr == 10'd1;
  assign hit_status = req_addr == 10'd2;
  assign hit_error = req_addr == 10'd3;
  assign hit_command = req_addr == 10'd4;
  assign hit_data = req_addr[9:2] == 8'd2;
  assign mapped = hit_select || hit_status || hit_error || hit_command || hit_data;
  assign full_strobe = req_strb == 4'hf;

  assign fields_valid = req_wdata[2:1] != 2'd3
                     && req_wdata[6:4] != 3'd0
                     && req_wdata[11:8] >= 4'd2
                     && req_wdata[11:8] <= 4'd8;

  assign bank_in_use = bank_held | (select_valid ? (select.bank ? 2'b10 : 2'b01) : 2'b00);
  assign command_free = !bank_in_use[req_wdata[8]];

  // A write command needs BANK_DATA loaded since the last core reset, else it is refused with no effect.
  // A BANK_CMD write that the master holds across both resets is served again after them, and must not
  // write the cleared BANK_DATA.
  assign data_missing = req_wdata[16] && !data_loaded;

  assign reject = !mapped
               || (req_write && hit_status)
               || (req_write && (hit_select || hit_command) && !full_strobe)
               || (req_write && hit_select && !fields_valid)
               || (req_write && hit_command && (!command_free || data_missing));

  assign select_update = req_valid && req_write && hit_select && full_strobe && fields_valid;
  assign command_update = req_valid && req_write && hit_command && full_strobe && !data_missing;
  assign start_access = command_update && command_free;
  assign error_clear = req_valid && req_write && hit_error && req_strb[0] && req_wdata[0];
  assign selection_clear = req_valid && req_write && hit_error && req_strb[0] && req_wdata[1];

  // read mux
  always_comb begin
    read_value = '0;
    if (hit_select)
      read_value = {select_valid, 19'd0, select.na, 1'b0, select.nq, 1'b0, select.set, select.bank};
    if (hit_status)
      read_value = {24'd0, stall, active_set, active_bank, change_pending, bank_in_use, busy};
    if (hit_error)
      read_value = {30'd0, no_selection, frame_flag};
    if (hit_command)
      read_value = {15'd0, command_write, 7'd0, command_bank, command_word};
    if (hit_data)
      read_value = bank_data[req_addr[1:0]];
  end

  // select
  always_ff @(posedge clk) begin
    if (rst) begin
      select <= '0;
      select_valid <= 1'b0;
    end else if (select_update) begin
      select.bank <= req_wdata[0];
      select.set <= req_wdata[2:1];
      select.nq <= req_wdata[6:4];
      select.na <= req_wdata[11:8];
      select_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      select_written <= 1'b0;
    else
      select_written <= select_update;
  end

  // error flag, a new framing error wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (rst)
      frame_flag <= 1'b0;
    else if (frame_error)
      frame_flag <= 1'b1;
    else if (error_clear)
      frame_flag <= 1'b0;
  end

  // beats offered with no valid selection, set wins over a clear as for the framing error
  always_ff @(posedge clk) begin
    if (rst)
      no_selection <= 1'b0;
    else if (in_valid && !select_valid)
      no_selection <= 1'b1;
    else if (selection_clear)
      no_selection <= 1'b0;
  end

  // bank command, kept even when the bank is in use
  always_ff @(posedge clk) begin
    if (rst) begin
      command_word <= '0;
      command_bank <= 1'b0;
      command_write <= 1'b0;
    end else if (command_update) begin
      command_word <= req_wdata[7:0];
      command_bank <= req_wdata[8];
      command_write <= req_wdata[16];
    end
  end

  // bank data
  always_ff @(posedge clk) begin
    if (rst)
      data_loaded <= 1'b0;
    else if (capture_read || (req_valid && req_write && hit_data && req_strb != 4'h0))
      data_loaded <= 1'b1;
  end

  assign strobe_mask = {{8{req_strb[3]}}, {8{req_strb[2]}}, {8{req_strb[1]}}, {8{req_strb[0]}}};

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_data <= '0;
    end else if (capture_read) begin
      bank_data <= command_bank ? bank1_rdata : bank0_rdata;
    end else if (req_valid && req_write && hit_data) begin
      bank_data[req_addr[1:0]] <= (bank_data[req_addr[1:0]] & ~strobe_mask) | (req_wdata & strobe_mask);
    end
  end

  // bank access: one SRAM cycle, then the read word is registered
  always_ff @(posedge clk) begin
    if (rst) begin
      access_ce <= '0;
      access_write <= 1'b0;
      access_cycle <= 1'b0;
      capture_cycle <= 1'b0;
      capture_read <= 1'b0;
    end else begin
      access_ce <= start_access ? (req_wdata[8] ? 2'b10 : 2'b01) : 2'b00;
      access_write <= start_access && req_wdata[16];
      access_cycle <= start_access;
      capture_cycle <= access_cycle;
      capture_read <= access_cycle && !command_write;
    end
  end

  // an access decided in the cycle before a core reset is dropped in the first reset cycle,
  // because the banks keep their contents through a core reset
  assign bank_ce = rst ? 2'b00 : access_ce;
  assign bank_we = access_write;
  assign bank_addr = command_word;
  assign bank_wdata = bank_data;

  // response
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
      rsp_error <= 1'b0;
      rsp_rdata <= '0;
    end else begin
      rsp_valid <= (req_valid && !start_access) || capture_cycle;
      rsp_error <= req_valid && reject;
      rsp_rdata <= (req_valid && !req_write && !reject) ? read_value : '0;
    end
  end

endmodule
