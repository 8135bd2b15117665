module sru_cdc_handshake (
  input  logic        apb_clk,
  input  logic        apb_rst,
  input  logic        core_clk,
  input  logic        core_rst,

  // apb side
  input  logic        xfer_start,
  input  logic        xfer_write,
  input  logic [9:0]  xfer_addr,
  input  logic [31:0] xfer_wdata,
  input  logic [3:0]  xfer_strb,
  output logic        xfer_done,
  output logic [31:0] xfer_rdata,
  output logic        xfer_error,
  output logic        xfer_busy,
  output logic        core_in_reset,

  // core side
  output logic        req_valid,
  output logic        req_write,
  output logic [9:0]  req_addr,
  output logic [31:0] req_wdata,
  output logic [3:0]  req_strb,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_error
);

  logic        request;
  logic        acknowledge;
  logic        request_synced;
  logic        acknowledge_synced;
  logic        apb_in_reset;
  logic        launch;

  logic        hold_write;
  logic [9:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic [3:0]  hold_strb;
  logic [31:0] answer_rdata;
  logic        answer_error;

  logic        armed;
  logic        pending;
  logic        request_pulse;
  logic        accept;

  // synchronizers
  sru_sync u_ack_sync (
    .clk(apb_clk),
    .d(acknowledge),
    .q(acknowledge_synced)
  );

  sru_sync u_core_rst_sync (
    .clk(apb_clk),
    .d(core_rst),
    .q(core_in_reset)
  );

  sru_sync u_req_sync (
    .clk(core_clk),
    .d(request),
    .q(request_synced)
  );

  sru_sync u_apb_rst_sync (
    .clk(core_clk),
    .d(apb_rst),
    .q(apb_in_reset)
  );

  // apb side request
  assign xfer_busy = request || acknowledge_synced;
  assign launch = xfer_start && !xfer_busy && !apb_rst;
  assign xfer_done = request && (acknowledge_synced || core_in_reset) && !apb_rst;
  assign xfer_rdata = answer_rdata;
  assign xfer_error = !acknowledge_synced || answer_error;

  always_ff @(posedge apb_clk) begin
    if (apb_rst)
      request <= 1'b0;
    else if (xfer_done)
      request <= 1'b0;
    else if (launch)
      request <= 1'b1;
  end

  // request payload, held while the request is up
  always_ff @(posedge apb_clk) begin
    if (launch) begin
      hold_write <= xfer_write;
      hold_addr <= xfer_addr;
      hold_wdata <= xfer_wdata;
      hold_strb <= xfer_strb;
    end
  end

  assign req_write = hold_write;
  assign req_addr = hold_addr;
  assign req_wdata = hold_wdata;
  assign req_strb = hold_strb;

  // core side
  // a request still up when the core reset ends belongs to an access that the apb side aborts,
  // so the core side must see the request low once before it takes one. it takes none while the
  // apb reset flag is up, so an access cut by an apb reset is dropped rather than answered late.
  assign accept = armed && request_synced && !pending && !acknowledge && !apb_in_reset;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      armed <= 1'b0;
    else if (!request_synced)
      armed <= 1'b1;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst)
      request_pulse <= 1'b0;
    else
      request_pulse <= accept;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst)
      pending <= 1'b0;
    else if (accept)
      pending <= 1'b1;
    else if (rsp_valid)
      pending <= 1'b0;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst)
      acknowledge <= 1'b0;
    else if (pending && rsp_valid)
      acknowledge <= 1'b1;
    else if (!request_synced)
      acknowledge <= 1'b0;
  end

  assign req_valid = request_pulse && !core_rst;

  // acknowledge payload, held while the acknowledge is up
  always_ff @(posedge core_clk) begin
    if (pending && rsp_valid && !core_rst) begin
      answer_rdata <= rsp_rdata;
      answer_error <= rsp_error;
    end
  end

endmodule
