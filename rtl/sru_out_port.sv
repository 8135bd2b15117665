module sru_out_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // output stream
  input  logic         out_ready,
  output logic         out_valid,
  output logic         out_last,
  output logic [127:0] out_data,

  // full buffers from the staging
  input  logic         mark_full,
  input  logic         mark_buffer,
  input  logic [2:0]   mark_nq,
  output logic [1:0]   obuf_full,

  // output buffer reads
  output logic [1:0]   obuf_ce,
  output logic [7:0]   obuf_addr,
  input  logic [127:0] obuf0_rdata,
  input  logic [127:0] obuf1_rdata
);

  logic            out_ready_q;
  logic            read_buffer;
  logic [7:0]      word;
  logic [1:0][2:0] buffer_nq;
  logic            issue;
  logic            at_last;

  always_ff @(posedge clk) begin
    if (rst)
      out_ready_q <= 1'b0;
    else
      out_ready_q <= out_ready;
  end

  // read issue straight from the registered out_ready, so that at most three beats follow a stop
  assign issue = out_ready_q && obuf_full[read_buffer];
  assign at_last = word == {1'b0, buffer_nq[read_buffer] - 3'd1, 4'hf};
  assign obuf_ce[0] = issue && !read_buffer;
  assign obuf_ce[1] = issue && read_buffer;
  assign obuf_addr = word;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_buffer <= 1'b0;
      word <= '0;
    end else if (issue) begin
      if (at_last) begin
        read_buffer <= !read_buffer;
        word <= '0;
      end else begin
        word <= word + 8'd1;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    always_ff @(posedge clk) begin
      if (rst) begin
        obuf_full[b] <= 1'b0;
        buffer_nq[b] <= '0;
      end else if (mark_full && mark_buffer == 1'(b)) begin
        obuf_full[b] <= 1'b1;
        buffer_nq[b] <= mark_nq;
      end else if (issue && at_last && read_buffer == 1'(b)) begin
        obuf_full[b] <= 1'b0;
      end
    end
  end

  // read stage
  logic rd_valid;
  logic rd_last;
  logic rd_buffer;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
      rd_last <= 1'b0;
      rd_buffer <= 1'b0;
    end else begin
      rd_valid <= issue;
      rd_last <= issue && at_last;
      rd_buffer <= read_buffer;
    end
  end

  // output register
  logic         data_clk;
  logic         out_valid_q;
  logic         out_last_q;
  logic [127:0] rd_word;
  logic [3:0][27:0] out_field;

  assign rd_word = rd_buffer ? obuf1_rdata : obuf0_rdata;

  sru_clock_gate u_data_gate (
    .clk(clk),
    .enable(rd_valid),
    .scan_en(scan_en),
    .gclk(data_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      out_last_q <= 1'b0;
    end else begin
      out_valid_q <= rd_valid;
      out_last_q <= rd_last;
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_field
    always_ff @(posedge data_clk) begin
      out_field[s] <= rd_word[32*s +: 28];
    end

    assign out_data[32*s +: 32] = {4'd0, out_field[s]};
  end

  assign out_valid = out_valid_q && !rst;
  assign out_last = out_last_q && !rst;

endmodule
