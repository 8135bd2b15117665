module sru_early_select_check
  import sru_pkg::*;
#(
  parameter int MIN_DISTANCE = 20
) (
  input logic              clk,
  input logic              stall,

  // [B]_q select
  input logic              corr_next_issue,
  input logic [2:0]        corr_next_index,
  input logic              corr_issue,
  input logic [2:0]        corr_index,
  input logic [6:0][27:0]  mb,
  input logic [27:0]       mb_selected,
  input logic              mb_we,
  input logic              mb_word,

  // r, alpha sign and q select
  input logic              next_valid,
  input tag_t              next_tag,
  input logic              result_valid,
  input tag_t              result_tag,
  input logic [1:0]        k_negative,
  input logic [6:0][27:0]  r_store [2],
  input logic [14:0][27:0] modulus,
  input logic              correct_negative,
  input logic [27:0]       correct_r,
  input logic [27:0]       correct_modulus,
  input logic              alpha_write,
  input logic              r_write,
  input logic              table_we,
  input logic [2:0]        table_word
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam longint NEVER = -1;

  longint cycle = 0;
  longint mb_written [7];
  longint alpha_written [2];
  longint r_written [2][7];
  longint modulus_written [15];

  int mb_uses = 0;
  int tag_uses = 0;
  int violations = 0;
  longint mb_smallest = NEVER;
  longint alpha_smallest = NEVER;
  longint r_smallest = NEVER;
  longint modulus_smallest = NEVER;

  logic mb_pending = 1'b0;
  longint mb_read_cycle;
  logic [2:0] mb_read_index;
  logic tag_pending = 1'b0;
  longint tag_read_cycle;
  logic tag_read_parity;
  logic [2:0] tag_read_index;

  initial begin
    for (int e = 0; e < 7; e++) begin
      mb_written[e] = NEVER;
      r_written[0][e] = NEVER;
      r_written[1][e] = NEVER;
    end
    for (int p = 0; p < 2; p++)
      alpha_written[p] = NEVER;
    for (int e = 0; e < 15; e++)
      modulus_written[e] = NEVER;
  end

  function automatic longint smaller(longint a, longint b);
    if (a == NEVER)
      return b;
    if (b == NEVER)
      return a;
    return a < b ? a : b;
  endfunction

  function automatic string distance_text(longint distance);
    return distance == NEVER ? "none" : $sformatf("%0d", distance);
  endfunction

  task automatic violation(string operand, string entry, string what);
    violations++;
    $error("early-select: violation at %0.1f ns, cycle %0d, %s %s: %s", $realtime, cycle, operand, entry, what);
  endtask

  // write-to-read distance
  task automatic distance(string operand, string entry, longint written, inout longint smallest);
    longint gap;
    if (written == NEVER)
      return;
    gap = cycle - written;
    smallest = smaller(smallest, gap);
    if (gap < MIN_DISTANCE)
      violation(operand, entry, $sformatf("read %0d cycles after its write at cycle %0d, below %0d", gap, written,
                                          MIN_DISTANCE));
  endtask

  // writes between read and use
  task automatic written_between(string operand, string entry, longint written, longint read_cycle);
    if (written != NEVER && written >= read_cycle)
      violation(operand, entry, $sformatf("written at cycle %0d, read early at cycle %0d", written, read_cycle));
  endtask

  // Every edge is handled in the order uses, early reads, writes. A write at a use edge comes after
  // the current select's read and is harmless, and a write at an early read's edge is caught at the use.
  always @(posedge clk) begin
    if (!stall) begin

      // [B]_q use
      if (corr_issue) begin
        mb_uses++;
        if (!mb_pending)
          violation("mb_selected", $sformatf("mb[%0d]", corr_index), "used with no early read");
        else if (mb_read_index != corr_index)
          violation("mb_selected", $sformatf("mb[%0d]", corr_index),
                    $sformatf("read early for index %0d", mb_read_index));
        if (corr_index > 6)
          violation("mb_selected", $sformatf("mb[%0d]", corr_index), "index outside the table");
        else if (mb_selected != mb[corr_index])
          violation("mb_selected", $sformatf("mb[%0d]", corr_index),
                    $sformatf("holds %h, the table holds %h", mb_selected, mb[corr_index]));
        if (mb_pending && mb_read_index <= 6)
          written_between("mb_selected", $sformatf("mb[%0d]", mb_read_index), mb_written[mb_read_index],
                          mb_read_cycle);
      end

      // r, alpha sign and q use
      if (result_valid && result_tag.dest == DEST_P) begin
        tag_uses++;
        if (!tag_pending)
          violation("correct_*", $sformatf("tag %0d.%0d", result_tag.parity, result_tag.index),
                    "used with no early read");
        else if (tag_read_parity != result_tag.parity || tag_read_index != result_tag.index)
          violation("correct_*", $sformatf("tag %0d.%0d", result_tag.parity, result_tag.index),
                    $sformatf("read early for tag %0d.%0d", tag_read_parity, tag_read_index));
        if (correct_negative != k_negative[result_tag.parity])
          violation("correct_negative", $sformatf("alpha[%0d]", result_tag.parity),
                    $sformatf("holds %b, the store holds %b", correct_negative, k_negative[result_tag.parity]));
        if (result_tag.index > 6)
          violation("correct_*", $sformatf("tag %0d.%0d", result_tag.parity, result_tag.index),
                    "index outside the stores");
        else begin
          if (correct_r != r_store[result_tag.parity][result_tag.index])
            violation("correct_r", $sformatf("r[%0d][%0d]", result_tag.parity, result_tag.index),
                      $sformatf("holds %h, the store holds %h", correct_r,
                                r_store[result_tag.parity][result_tag.index]));
          if (correct_modulus != modulus[result_tag.index])
            violation("correct_modulus", $sformatf("modulus[%0d]", result_tag.index),
                      $sformatf("holds %h, the table holds %h", correct_modulus, modulus[result_tag.index]));
        end
        if (tag_pending) begin
          written_between("correct_negative", $sformatf("alpha[%0d]", tag_read_parity), alpha_written[tag_read_parity],
                          tag_read_cycle);
          if (tag_read_index <= 6) begin
            written_between("correct_r", $sformatf("r[%0d][%0d]", tag_read_parity, tag_read_index),
                            r_written[tag_read_parity][tag_read_index], tag_read_cycle);
            written_between("correct_modulus", $sformatf("modulus[%0d]", tag_read_index),
                            modulus_written[tag_read_index], tag_read_cycle);
          end
        end
      end

      // A read that the next edge does not use, as after a reset, is dropped.
      mb_pending = 1'b0;
      tag_pending = 1'b0;

      // early reads
      if (corr_next_issue) begin
        mb_pending = 1'b1;
        mb_read_cycle = cycle;
        mb_read_index = corr_next_index;
        if (corr_next_index <= 6)
          distance("mb_selected", $sformatf("mb[%0d]", corr_next_index), mb_written[corr_next_index], mb_smallest);
      end

      if (next_valid && next_tag.dest == DEST_P) begin
        tag_pending = 1'b1;
        tag_read_cycle = cycle;
        tag_read_parity = next_tag.parity;
        tag_read_index = next_tag.index;
        distance("correct_negative", $sformatf("alpha[%0d]", next_tag.parity), alpha_written[next_tag.parity],
                 alpha_smallest);
        if (next_tag.index <= 6) begin
          distance("correct_r", $sformatf("r[%0d][%0d]", next_tag.parity, next_tag.index),
                   r_written[next_tag.parity][next_tag.index], r_smallest);
          distance("correct_modulus", $sformatf("modulus[%0d]", next_tag.index), modulus_written[next_tag.index],
                   modulus_smallest);
        end
      end

      // writes
      if (mb_we) begin
        for (int e = 0; e < 4; e++) begin
          if (4 * int'(mb_word) + e < 7)
            mb_written[4*int'(mb_word)+e] = cycle;
        end
      end
      if (table_we) begin
        for (int h = 0; h < 2; h++) begin
          if (2 * int'(table_word) + h < 15)
            modulus_written[2*int'(table_word)+h] = cycle;
        end
      end
    end

    // alpha_write and r_write already include the stall
    if (alpha_write)
      alpha_written[result_tag.parity] = cycle;
    if (r_write && result_tag.index <= 6)
      r_written[result_tag.parity][result_tag.index] = cycle;

    cycle++;
  end

  final begin
    longint smallest;
    smallest = smaller(smaller(mb_smallest, alpha_smallest), smaller(r_smallest, modulus_smallest));
    $display("early-select: uses %0d (mb %0d, tag %0d), smallest write-to-read distance %s (mb %s, alpha %s, r %s, modulus %s), violations %0d",
             mb_uses + tag_uses, mb_uses, tag_uses, smallest == NEVER ? "none" : $sformatf("%0d cycles", smallest),
             distance_text(mb_smallest), distance_text(alpha_smallest), distance_text(r_smallest),
             distance_text(modulus_smallest), violations);
    if (mb_uses + tag_uses == 0)
      $error("early-select: no early-selected operand was used, so nothing was checked");
  end

endmodule
