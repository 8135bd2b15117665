Reset by plan
=============

Release 1.0 reset every register in the core from core_rst_n_sync, and its worst setup path at SS ran over that net (runs/worst_setup.rst). Release 1.1 resets only the state that needs it (the reset rule in doc/spec.rst) and distributes what stays on the net by a tree built from the placed loads (reset distribution, same section). The RTL change passed the locked bench on RTL and on the synthesized netlist, the unit benches, the four-state run with traffic and the mutant draw, and was reviewed as rows U1 and U2 of doc/design_review.rst.

Reset rule
----------

Of the 7,782 reset bits of release 1.0, 767 keep their reset and 7,107 bits have none. The table by unit is in doc/spec.rst. In the synthesized netlist the flops whose generic type carries a synchronous reset ($_SDFF) fell from 3,389 to 750, and the reset net's loads from 2,049 gates to 515.

Classification
--------------

Every register that release 1.0 reset, by unit, in bits as declared in the RTL:

.. list-table::
   :header-rows: 1

   * - unit
     - registers
     - bits
     - reset
     - reason
   * - sru_lane (each of four)
     - clear_pipe, last_pipe
     - 6
     - kept
     - clear and last pipeline; last_pipe opens the drain gate
   * - 
     - operand_q, constant_q
     - 56
     - removed
     - loaded in every cycle that is not stalled
   * - 
     - low, middle and high sum and carry
     - 224
     - removed
     - datapath
   * - 
     - product_sum_q, product_carry_q
     - 112
     - removed
     - datapath
   * - 
     - loop_sum, loop_carry
     - 120
     - removed
     - zeroed by clear_pipe[2] on the first product of every sum, after a reset and after a stall too
   * - 
     - drain_sum, drain_carry
     - 120
     - removed
     - the reducer reads them only under a valid bit
   * - sru_reducer
     - valid, tag_1 to tag_6, out_tag
     - 56
     - kept
     - valid and tag bits
   * - 
     - table entries (modulus and inverse, 15 entries)
     - 900
     - removed
     - every reload writes all entries before a tile starts, and a reload follows every reset
   * - 
     - stage data, sum and carry of stage 1, out_value
     - 717
     - removed
     - loaded only through stage gates that open on valid
   * - 
     - entry_1 to entry_3
     - 12
     - removed
     - select table data only
   * - sru_sk_correct
     - issue_q, correct_valid_q, out_valid
     - 3
     - kept
     - valid bits
   * - 
     - correct_index_q, out_index
     - 6
     - kept
     - output index, drives the staging's buffer address
   * - 
     - MB table (7 entries)
     - 196
     - removed
     - written by the reload
   * - 
     - sk_modulus
     - 28
     - removed
     - loaded in every cycle that is not stalled, read only on alpha writes
   * - 
     - alpha magnitude and sign (two parities)
     - 56
     - removed
     - written in phase A before the same token's correction
   * - 
     - r store (14 entries)
     - 392
     - removed
     - written in phase R before the correction reads it
   * - 
     - partial_q, corr_product
     - 275
     - removed
     - loaded on issue, read on valid
   * - 
     - first_sum_q, correct_modulus_q, correct_negative_q, out_value
     - 87
     - removed
     - datapath
   * - sru_broadcast
     - v store, y store, operand
     - 868
     - removed
     - unwritten entries are broadcast only against zero constants
   * - sru_out_stage
     - obuf_addr, obuf_buffer, obuf_ce, mark_q, mark_nq, fill_buffer, busy
     - 16
     - kept
     - SRAM address and enable, control
   * - 
     - held values, obuf_wdata
     - 716
     - removed
     - every held slot is written before the word write that reads it
   * - sru_out_port
     - control, counters, flags, valid and last
     - 23
     - kept
     - control and port valid and last
   * - 
     - out_field (out_data)
     - 112
     - removed
     - out_data is defined only while out_valid is high
   * - sru_in_port
     - control, beat_word, tile_select
     - 59
     - kept
     - control, SRAM address and selection
   * - 
     - beat_data
     - 128
     - removed
     - SRAM write data, loaded in every cycle
   * - sru_sequencer
     - every register
     - 349
     - kept
     - control state
   * - sru_const_loader
     - SELECT, BANK_CMD, BANK_DATA, ERROR, access and response registers
     - 191
     - kept
     - read over APB or driving an SRAM
   * - sru_cdc_handshake, sru_apb_regs
     - reset registers
     - 40
     - kept
     - control and APB state

Checks run on the changed RTL:

- ``signoff run signoff/sru.toml --only lock,design,bench``: ``PASS bench 15 of 15 items passed``, 48 cycles per coefficient. The bench runs from random register values in Verilator.
- ``signoff run signoff/sru.toml --only gatesim``: the 11 tests pass on the synthesized netlist from four initial states. Its routed-netlist item needs a routed database and failed in that run for want of one; the release run covers it.
- ``signoff run signoff/sru.toml --only mutants``: ``PASS mutants 2 of 2``, 29 of 30 caught, the same figures as release 1.0, with survivors 15, 95, 104 and 109 (doc/verification.rst).
- Unit benches (``make unit-test``) pass. The lane, reducer and correction benches had compared reset values of registers that the rule leaves undefined, and failed 2,233, 4,247 and 1,494 times on the new RTL. Each now compares a value only once it has been written since the last reset. Three deliberate RTL faults (loop clear removed, wrong table entry, alpha sign inverted) still fail them 197,734, 60,295 and 8,358 times.
- Four-state run (``make fourstate``): 369 checks pass, with a bank load, three tiles and a stall, and no unknown reaches a port, an APB read, one of 103 clock-gate enables, an SRAM control or one of 121 control registers. A copy of the RTL with the reset of the input port's tile_full removed fails it::

    unreset run: 352 passed, 17 failed (exit 1, 5 s)
    18.0 ns: dut.u_in_port.tile_full unknown (reset)

Reset distribution
------------------

The placement stage removes the placement buffers on the net and builds the tree (flow/reset_tree.tcl). Run trial-2, at placement::

  reset_tree: 17 placement buffers removed from core_rst
  reset_tree: level 0, 27 buffers of BUFx4f_ASAP7_75t_L, up to 36 loads each
  reset_tree: level 1, 3 buffers of BUFx8_ASAP7_75t_L, up to 15 loads each
  reset_tree: 515 loads, 3 levels, 31 buffers

The same tree on release 1.0's RTL (run trial-1) had 2,049 loads in 97 leaf clusters of up to 34 and reached its farthest gate 248 ps after the synchronizer's output at placement, so the tree alone would also have taken the reset off the worst paths.

flow/reset_report.tcl reads the net, the reset flops and the 50 worst setup endpoints of a database at SS. Release 1.0 is read on its routed block with its SPEF (run signoff-4), release 1.1 the same way (run signoff-6).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (signoff-4)
     - release 1.1 (signoff-6)
   * - flops with a synchronous reset, without
     - 3,389, 4,232
     - 750, 6,871
   * - cells placed, cell area
     - 55,236, 8,355.0 um²
     - 54,577, 8,271.0 um²
   * - reset net: loads, buffers, levels
     - 2,049, 69, 7
     - 515, 30, 3
   * - reset net: worst delay from the synchronizer's output
     - 688.6 ps
     - 255.4 ps
   * - setup WNS at SS, extracted
     - +6.7 ps
     - +21.7 ps
   * - the 50 worst setup endpoints by start point
     - 41 core_rst_n_sync, 8 corr_index[0], 1 corr_index[1]
     - 29 corr_index[0], 10 corr_index[1], 9 result_tag[2], 1 u_reducer.low_sum_5[39], 1 active_select[1]

Tool lines of run signoff-6::

  reset: 515 loads, 30 buffers, 3 levels, worst delay 255.4 ps from the synchronizer's output, at _58690_/A
  reset: 750 flops with a synchronous reset, 6871 without
  reset: worst setup 21.7 ps, the 50 worst endpoints by start point:
  reset:   29 corr_index[0]$_SDFF_PN0_/QN
  reset:   10 corr_index[1]$_SDFF_PN0_/QN
  reset:   9 result_tag[2]$_SDFF_PN0_/QN

The tree builder reported 31 buffers at placement, the report counts 30 on the routed block, so one buffer of the tree was taken out by a later repair; which one was not traced. No endpoint among the 50 worst starts at the synchronizer any more. The reset rule took 2,639 reset flops and 1,534 reset gates off the net but only 659 cells off the block, because the flow added hold and delay buffers elsewhere (runs/clock_balance.rst). Of release 1.1's gain in setup slack, 1.7 ps came from the reset work and the balancing together (+8.4 ps before the ECO in run signoff-5, which has the same flow up to the ECO), and the rest from the ECO stage's setup repair, which resized six cells for the five endpoints under its 20 ps margin (runs/worst_setup.rst).
