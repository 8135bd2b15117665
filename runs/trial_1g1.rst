Placement trials at 1.1 GHz
===========================

Release 2.0 is built for a core_clk period of 909 ps. Each trial below synthesized and placed the full block with scan flops, clock gates, spares, the reset tree, 5% OCV and the 30 ps setup uncertainty in, at six threads, and was read with flow/path_classes.tcl, which sorts the 200 worst setup endpoints at SS by the units of their start and end (placement estimate, ideal clocks, the flow's SDC with scan_en free).

Trial 1: revision 1 folded in, nothing else changed
---------------------------------------------------

Commit 81fa24f: release 1.2's flow and RTL with revision 1 folded into rtl/ and the period at 909 ps. Synthesis gave 51,914 cells. Placement read +3.2 ps, and the tree and global routing, run on for the record, -3.4 ps and -9.0 ps (TNS -80.4 ps) with no overflow::

  wns_ps 3.2
  tns_ps 0.0
  cells 54095
  slvt_pct 5.2
  paths: top:corr_index -> u_sk_correct                128 endpoints, worst     3.2 ps
  paths: top:result_tag -> u_sk_correct                 16 endpoints, worst     9.7 ps
  paths: top:core_rst_n_sync -> top:out_valid            1 endpoints, worst    11.2 ps
  paths: top:core_rst_n_sync -> top:out_last             1 endpoints, worst    13.7 ps
  paths: top:active_select -> u_sequencer               16 endpoints, worst    18.1 ps
  paths: top:core_rst_n_sync -> top:in_ready             1 endpoints, worst    20.7 ps

The worst class runs from corr_index through a BUFx2 with 28 loads (85.4 ps) into the 7:1 select of [B]_q, whose output then fans out through a BUFx2 with 15 loads (115.6 ps) into the 27 rows of the correction product's first compressor level, 847.8 ps in all. The result tag's path is the same shape: result_tag[1] reaches 61 loads through two buffers (175 ps) before the 14:1 select of r_i and the 29-bit first sum. The reset-gated ports run from core_rst_n_sync through the reset tree's root and a level buffer with 35 loads (126.6 ps) to their gates.

Trial 2: operands selected one cycle ahead, port branch of the reset tree
-------------------------------------------------------------------------

Commit 11cf387 (with the reset tree's walk through buffers of 36adb59). The correction now registers [B]_q one cycle ahead from the sequencer's next correction index, and r_i, the sign of alpha and q_i from the tag that the reducer's last stage takes next (specification, section Speed grades), which adds 85 flops and takes both selects off the critical paths. The port gates of out_valid, out_last and in_ready left the reset tree for a branch of two BUFx12f each. Copies of the tag and index registers, the other fix that the plan named, were not needed, and would have needed a way to keep synthesis from merging them: a kept wire does not stop opt_merge in this Yosys, which merged two equal flops in a three-line test even with keep set on the cell.

::

  reset_tree: east port gates _90527_, _91686_, 107.8 um from the synchronizer
  reset_tree: west port gates _91547_, 106.8 um from the synchronizer
      final |       0 |       0 |        1 |      0 |     0 |    +0.0% |    0.167 |    -5000.0 |        0.0 |      0 | u_reducer.reduced_6\[27\]$_DFF_P_/D
  wns_ps -22.4
  tns_ps -100.4
  paths: u_reducer -> u_reducer                         67 endpoints, worst   -22.4 ps
  paths: top:core_rst_n_sync -> top:out_last             1 endpoints, worst     5.0 ps
  paths: top:corr_parity -> u_sk_correct               123 endpoints, worst    17.0 ps
  paths: top:core_rst_n_sync -> top:out_valid            1 endpoints, worst    51.5 ps

The repair at placement had ended at +0.2 ps with one endpoint left, and legalization then cost 22.6 ps, mostly on the reducer's final adder of stage 6 (high_sum_5 to reduced_6, 22 gates), whose start register drove 8.7 fF at a slew of 96 ps after the cells around it moved. The reducer's adder is a 61-bit sum of two carry-save rows whose low 32 bits are not zero, so the carry into the result bits needs the whole low half and no shortcut was taken.

Trial 3: repair to 30 ps, and again after legalization
------------------------------------------------------

Trial 2's stitched database placed again with the change of commit cf1ce27: placement repairs setup to 30 ps, the slack that this flow has lost from placement to extraction, then legalizes, repairs once more and legalizes the few cells that moved. The tree and global routing repair to 10 ps instead of 0::

  [INFO RSZ-0094] Found 24 endpoints with setup violations.
      final |       0 |       1 |       15 |      0 |     1 |    +0.0% |   36.329 |    -5000.0 |        0.0 |      0 | out_last
  [INFO RSZ-0094] Found 15 endpoints with setup violations.
      final |       0 |       1 |        1 |      0 |     0 |    +0.0% |   34.105 |    -5000.0 |        0.0 |      0 | out_last
  wns_ps 33.9
  tns_ps 0.0
  cells 53102
  slvt_pct 3.4
  paths: top:core_rst_n_sync -> top:out_last             1 endpoints, worst    33.9 ps
  paths: u_reducer -> u_reducer                        119 endpoints, worst    40.7 ps
  paths: u_sk_correct -> top:corr_product                8 endpoints, worst    61.3 ps
  paths: top:corr_parity -> u_sk_correct                40 endpoints, worst    74.2 ps

The floorplan, spare and SLVT check passed 118 of 118 on this database, and ``signoff run --early`` passed on both grades (5 checks each, 33,308 timed endpoints).

First full pass
---------------

Commit cf1ce27 from a clean checkout at six threads, the first run of release 2.0's flow to GDS (runs/signoff_10.rst). Its placement read +43.2 ps with 53,135 cells and 5.7% SLVT, the tree +2.7 ps and global routing +7.1 ps with hold at +7.8 ps and no overflow. The worst classes at placement were the two east port gates (+43.2 and +43.4 ps), the reducer (+56.2 ps, 74 endpoints) and corr_parity into the correction product (+60.0 ps, 104 endpoints).

.. list-table::
   :header-rows: 1

   * - run
     - placement WNS, TNS
     - cells placed
     - SLVT
     - tree, global route WNS
   * - trial 1
     - +3.2 ps, 0
     - 54,095
     - 5.2%
     - -3.4 ps, -9.0 ps
   * - trial 2
     - -22.4 ps, -100.4 ps
     - 53,087
     - 3.4%
     - not run
   * - trial 3
     - +33.9 ps, 0
     - 53,102
     - 3.4%
     - not run
   * - first full pass
     - +43.2 ps, 0
     - 53,135
     - 5.7%
     - +2.7 ps, +7.1 ps

On revision 1's routed block of release 1.3, the port paths script gives out_last -37.5 ps at 909 ps (+53.5 ps at 1,000 ps), from core_rst_n_sync through the reset tree, in_ready +61.0 ps and the input stream +106.9 ps, so release 1.3 does not meet the 1.1 GHz grade at its ports alone.
