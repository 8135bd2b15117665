module sru_out_stage (
  input  logic         clk,
  input  logic         rst,
  input  logic         stall,
  input  logic         scan_en,

  // coefficient in the correction stage
  input  logic [5:0]   coef,
  input  logic [2:0]   nq,

  // corrected outputs
  input  logic         result_valid,
  input  logic [2:0]   result_index,
  input  logic [27:0]  result_value,

  // output buffer writes
  output logic         obuf_ce,
  output logic         obuf_buffer,
  output logic [7:0]   obuf_addr,
  output logic [127:0] obuf_wdata,

  // buffer handover
  output logic         fill_buffer,
  output logic         mark_full,
  output logic         mark_buffer,
  output logic [2:0]   mark_nq,
  output logic         busy
);

  // coefficients 4g to 4g+2 wait here for 4g+3
  logic [6:0][2:0][27:0] held;

  for (genvar i = 0; i < 7; i++) begin : g_output
    for (genvar s = 0; s < 3; s++) begin : g_slot
      logic held_clk;
      logic [27:0] value;

      sru_clock_gate u_gate (
        .clk(clk),
        .enable(!stall && result_valid && result_index == 3'(i) && coef[1:0] == 2'(s)),
        .scan_en(scan_en),
        .gclk(held_clk)
      );

      always_ff @(posedge held_clk) begin
        value <= result_value;
      end

      assign held[i][s] = value;
    end
  end

  // word write on the fourth coefficient
  logic             write;
  logic             tile_end;
  logic             write_clk;
  logic             mark_q;
  logic [2:0][27:0] held_row;

  assign write = result_valid && coef[1:0] == 2'd3;
  assign tile_end = write && coef == 6'd63 && result_index == nq - 3'd1;

  sru_clock_gate u_write_gate (
    .clk(clk),
    .enable(rst || (!stall && write)),
    .scan_en(scan_en),
    .gclk(write_clk)
  );

  always_comb begin
    held_row = held[0];
    for (int i = 1; i < 7; i++) begin
      if (result_index == 3'(i))
        held_row = held[i];
    end
  end

  always_ff @(posedge write_clk) begin
    if (rst) begin
      obuf_addr <= '0;
      obuf_buffer <= 1'b0;
    end else begin
      obuf_addr <= {1'b0, result_index, coef[5:2]};
      obuf_buffer <= fill_buffer;
    end
  end

  always_ff @(posedge write_clk) begin
    obuf_wdata <= {4'd0, result_value, 4'd0, held_row[2], 4'd0, held_row[1], 4'd0, held_row[0]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      obuf_ce <= 1'b0;
      mark_q <= 1'b0;
      mark_nq <= '0;
      fill_buffer <= 1'b0;
      busy <= 1'b0;
    end else if (!stall) begin
      obuf_ce <= write;
      mark_q <= tile_end;
      if (tile_end) begin
        mark_nq <= nq;
        fill_buffer <= !fill_buffer;
        busy <= 1'b0;
      end else if (write) begin
        busy <= 1'b1;
      end
    end
  end

  // a held pulse must mark the buffer once
  assign mark_full = mark_q && !stall;
  assign mark_buffer = obuf_buffer;

endmodule
