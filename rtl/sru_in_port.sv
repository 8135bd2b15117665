module sru_in_port
  import sru_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // input stream
  input  logic                  in_valid,
  input  logic                  in_last,
  input  logic [127:0]          in_data,
  output logic                  in_ready,

  // selection
  input  selection_t            select,
  input  logic                  select_valid,
  input  logic                  select_written,
  output logic                  frame_error,

  // input buffer writes
  output logic [1:0]            ibuf_filling,
  output logic [1:0]            ibuf_ce,
  output logic [7:0]            ibuf_addr,
  output logic [127:0]          ibuf_wdata,

  // tiles for the sequencer
  output logic [1:0]            tile_full,
  output selection_t [1:0]      tile_select,
  output logic [1:0]            tile_fresh,
  input  logic [1:0]            tile_release,
  output logic                  busy
);

  // accept side
  logic       in_ready_q;
  logic       accept;
  logic       tile_active;
  logic       at_last;
  logic       accept_buffer;
  logic [7:0] count;
  logic [7:0] count_next;
  logic [7:0] last_index;
  logic       fresh_pending;
  logic       accept_clk;

  assign accept = in_valid && in_ready_q;
  assign in_ready = in_ready_q && !rst;
  assign count_next = count + 8'd1;

  // framing error in the cycle of its beat
  assign frame_error = accept && (in_last != (tile_active && at_last));

  sru_clock_gate u_accept_gate (
    .clk(clk),
    .enable(rst || accept),
    .scan_en(scan_en),
    .gclk(accept_clk)
  );

  always_ff @(posedge accept_clk) begin
    if (rst) begin
      tile_active <= 1'b0;
      at_last <= 1'b0;
      accept_buffer <= 1'b0;
      count <= '0;
      last_index <= '1;
    end else if (!tile_active) begin
      tile_active <= 1'b1;
      count <= 8'd1;
      at_last <= 1'b0;
      last_index <= {4'(select.nq) + select.na - 4'd1, 4'hf};
    end else if (at_last) begin
      tile_active <= 1'b0;
      count <= '0;
      at_last <= 1'b0;
      accept_buffer <= !accept_buffer;
    end else begin
      count <= count_next;
      at_last <= count_next == last_index;
    end
  end

  // fresh flag goes to the next tile that starts
  always_ff @(posedge clk) begin
    if (rst)
      fresh_pending <= 1'b1;
    else if (select_written)
      fresh_pending <= 1'b1;
    else if (accept && !tile_active)
      fresh_pending <= 1'b0;
  end

  // ready for the next cycle
  logic tile_goes_on;
  logic next_buffer;
  logic next_free;

  assign tile_goes_on = tile_active ? !(accept && at_last) : accept;
  assign next_buffer = (accept && tile_active && at_last) ? !accept_buffer : accept_buffer;
  assign next_free = !tile_full[next_buffer] && !ibuf_filling[next_buffer];

  always_ff @(posedge clk) begin
    if (rst)
      in_ready_q <= 1'b0;
    else
      in_ready_q <= tile_goes_on || (select_valid && next_free);
  end

  // port registers
  logic         beat_valid;
  logic         beat_last;
  logic         beat_buffer;
  logic [7:0]   beat_word;
  logic [127:0] beat_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
      beat_buffer <= 1'b0;
      beat_word <= '0;
    end else begin
      beat_valid <= accept;
      beat_last <= accept && tile_active && at_last;
      beat_buffer <= accept_buffer;
      beat_word <= count;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= in_data;
  end

  // buffer write, one cycle after the accept
  assign ibuf_ce[0] = beat_valid && !beat_buffer;
  assign ibuf_ce[1] = beat_valid && beat_buffer;
  assign ibuf_addr = beat_word;
  assign ibuf_wdata = beat_data;

  // tile state per buffer
  for (genvar b = 0; b < 2; b++) begin : g_tile
    logic start;
    logic done;

    assign start = accept && !tile_active && accept_buffer == 1'(b);
    assign done = beat_valid && beat_last && beat_buffer == 1'(b);

    always_ff @(posedge clk) begin
      if (rst) begin
        ibuf_filling[b] <= 1'b0;
        tile_full[b] <= 1'b0;
        tile_select[b] <= '0;
        tile_fresh[b] <= 1'b0;
      end else begin
        if (start) begin
          ibuf_filling[b] <= 1'b1;
          tile_select[b] <= select;
          tile_fresh[b] <= fresh_pending || select_written;
        end else if (done) begin
          ibuf_filling[b] <= 1'b0;
        end

        if (done)
          tile_full[b] <= 1'b1;
        else if (tile_release[b])
          tile_full[b] <= 1'b0;
      end
    end
  end

  assign busy = tile_active || (|ibuf_filling) || (|tile_full);

endmodule
