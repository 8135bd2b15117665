module sru_apb_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // crossing
  output logic        xfer_start,
  output logic        xfer_write,
  output logic [9:0]  xfer_addr,
  output logic [31:0] xfer_wdata,
  output logic [3:0]  xfer_strb,
  input  logic        xfer_done,
  input  logic [31:0] xfer_rdata,
  input  logic        xfer_error,
  input  logic        xfer_busy,
  input  logic        core_in_reset
);

  logic [9:0]  word;
  logic        hit_id;
  logic        hit_select;
  logic        hit_status;
  logic        hit_error;
  logic        hit_command;
  logic        hit_data;
  logic        core_register;
  logic        bad_access;
  logic        access;
  logic        answer_local;
  logic        finish_core;

  logic        waiting;
  logic        ready;
  logic        slave_error;
  logic [31:0] read_data;
  logic [3:0]  revision;

  sru_revision u_revision (
    .revision(revision)
  );

  // address decode
  assign word = apb_paddr[11:2];
  assign hit_id = word == 10'd0;
  assign hit_select = word == 10'd1;
  assign hit_status = word == 10'd2;
  assign hit_error = word == 10'd3;
  assign hit_command = word == 10'd4;
  assign hit_data = word[9:2] == 8'd2;
  assign core_register = hit_select || hit_status || hit_error || hit_command || hit_data;

  // errors known without the core
  assign bad_access = !(hit_id || core_register)
                   || (apb_pwrite && (hit_id || hit_status))
                   || (apb_pwrite && (hit_select || hit_command) && apb_pstrb != 4'hf)
                   || (core_register && core_in_reset);

  // access phase
  assign access = apb_psel && apb_penable && !ready && !waiting && !rst;
  assign answer_local = access && (hit_id || bad_access);
  assign xfer_start = access && !answer_local && !xfer_busy;
  assign finish_core = waiting && xfer_done;

  assign xfer_write = apb_pwrite;
  assign xfer_addr = word;
  assign xfer_wdata = apb_pwdata;
  assign xfer_strb = apb_pstrb;

  always_ff @(posedge clk) begin
    if (rst)
      waiting <= 1'b0;
    else if (xfer_start)
      waiting <= 1'b1;
    else if (xfer_done)
      waiting <= 1'b0;
  end

  // response
  always_ff @(posedge clk) begin
    if (rst)
      ready <= 1'b0;
    else
      ready <= answer_local || finish_core;
  end

  always_ff @(posedge clk) begin
    if (rst)
      slave_error <= 1'b0;
    else if (answer_local)
      slave_error <= bad_access;
    else if (finish_core)
      slave_error <= xfer_error;
    else
      slave_error <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      read_data <= '0;
    else if (answer_local && !bad_access && !apb_pwrite)
      read_data <= {sru_pkg::ID_VALUE[31:16], revision, sru_pkg::ID_VALUE[11:0]};
    else if (finish_core && !xfer_error && !apb_pwrite)
      read_data <= xfer_rdata;
    else
      read_data <= '0;
  end

  // gated by the reset, because a response loaded just before the reset asserts would
  // otherwise complete a transfer in the first reset cycle
  assign apb_pready = ready && !rst;
  assign apb_pslverr = slave_error && !rst;
  assign apb_prdata = rst ? '0 : read_data;

endmodule
