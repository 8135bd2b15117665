Power of release 1.0
====================

Release 1.0 of Lautaret-SRU was signed off by run signoff-4 at 67.8 mW. The sign-off command times the final database with its extraction at the typical corner (TT, 0.7 V, 25 C) in mode func, with the activity of the pins from the bench's workload run (test=workload, 34,190 ns, core_clk at 1 ns and apb_clk at 5 ns). Glitches are not counted. Its power folder holds instances.tsv, the internal, switching and leakage power of every instance.

Breakdown
---------

``python3 flow/power_breakdown.py build/signoff/sru/power --clock-cells FILE`` on run signoff-4 gives the table below. FILE lists the clock tree, every cell that a trace in the final database reaches from core_clk and apb_clk through buffers, inverters and clock gates (1,609 cells). The trace was run in a session of its own and is not in the repository, so without FILE the script falls back on the name patterns. The name patterns of the tree builder and of the flow's clock balancing alone find 1,608 of them, and miss one buffer (wire4449) that the tree builder's net repair put on a clock net. Registers are the 7,621 scan flops. Hold buffers are the HB cells of the flow's hold repair. The table adds up to sign-off's internal, switching and leakage figures, and its clock tree row to sign-off's clock figure (6.80 mW).

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - internal (mW)
     - switching (mW)
     - leakage (mW)
     - total (mW)
   * - SRAMs
     - 6
     - 16.141
     - 0.032
     - 0.773
     - 16.947
   * - clock tree
     - 1,609
     - 4.363
     - 2.430
     - 0.009
     - 6.802
   * - registers
     - 7,621
     - 5.206
     - 0.661
     - 0.021
     - 5.888
   * - hold buffers
     - 1,318
     - 0.020
     - 0.023
     - 0.000
     - 0.043
   * - combinational
     - 44,688
     - 3.839
     - 4.201
     - 0.082
     - 8.122
   * - tap, fill and decap
     - 84,221
     - 0.000
     - 0.000
     - 0.000
     - 0.000
   * - total
     - 139,463
     - 29.570
     - 7.347
     - 0.885
     - 37.802

Leakage is 0.885 mW against 36.917 mW of internal and switching power, 2.3% of the table. The SRAMs' Liberty view carries 0.773 mW of it, so the standard cells leak 0.112 mW.

The table carries each SRAM at its Liberty power, 2.824 mW. The sign-off command adds the specification's 5 mW to each SRAM instance on top of that (power.macro_mw), so its 67.8 mW is the table's 37.8 mW and 30.0 mW for the six SRAMs. Its macro figure is 46.9 mW, 7.82 mW for each SRAM. If the 5 mW of the specification is meant as the whole power of one SRAM, the block figure is high by the SRAMs' Liberty power of 16.9 mW.

Tool lines
----------

``report_power -digits 6`` in a separate session, set up as sign-off's power run is (its Liberty files, the final database, its TT parasitics, its port loads and its activity script), prints the same total. That session defines no clock, like sign-off's, so the tool puts the clock tree under Combinational (6.802 mW of tree, 8.122 mW of combinational cells and 0.043 mW of hold buffers)::

  Group                    Internal    Switching      Leakage        Total
                              Power        Power        Power        Power (Watts)
  ------------------------------------------------------------------------
  Sequential           5.205794e-03 6.605763e-04 2.129795e-05 5.887669e-03  15.6%
  Combinational        8.222830e-03 6.653708e-03 9.079352e-05 1.496733e-02  39.6%
  Clock                0.000000e+00 0.000000e+00 0.000000e+00 0.000000e+00   0.0%
  Macro                1.614125e-02 3.219754e-05 7.734000e-04 1.694684e-02  44.8%
  Pad                  0.000000e+00 0.000000e+00 0.000000e+00 0.000000e+00   0.0%
  ------------------------------------------------------------------------
  Total                2.956987e-02 7.346481e-03 8.854966e-04 3.780185e-02 100.0%
                              78.2%        19.4%         2.3%

Threshold flavours
------------------

Of the 55,236 logic cells (SRAMs, tap, fill and decap left out), 6,409 are SLVT (11.6%), 12,441 LVT (22.5%) and 36,386 RVT (65.9%). Every register and every clock gate is LVT.

Trial: Vt recovery on the release 1.0 database
----------------------------------------------

flow/vt_recover.tcl swaps cells to the next slower flavour (SLVT to LVT, LVT to RVT) where the slack allows, on a routed database after the ECO stage's extraction. A cell is swapped only to a master with the same size, pins, pin shapes and routing obstructions, so no wire changes. The clock tree, the clock gates, the SRAMs, tap, fill, decap and tie cells, and the cells on a port's net are left alone. The cells go in batches by their worst slack (415, 215, 115, 65 and 40 ps, with the margin at 15 ps). After each batch the swapped cells near an endpoint that fell under the margin, or under its earlier slack if it was there already, and those on a net that came over the slew or capacitance limit, are undone. A final check undoes all swaps unless setup at SS holds at least the smaller of the margin and the slack before, hold at FF at least its value before, and no new slew or capacitance violation is found.

The trial read the ECO database of run signoff-4 (5_eco.odb) and its flow extraction (5_eco.spef) for both corners, as the ECO stage loads them, and wrote the result into a separate build folder. The script printed::

  vt_recover: before, setup WNS 6.66 ps at the slow corner, hold WNS 4.98 ps at the fast corner, margin 15 ps
  vt_recover: band 415 ps, 1395 of 1395 cells kept after 0 undo rounds, setup WNS 6.99 ps, hold WNS 5.01 ps, 30 s
  vt_recover: band 215 ps, 10034 of 10036 cells kept after 1 undo rounds, setup WNS 7.12 ps, hold WNS 5.07 ps, 58 s
  vt_recover: band 115 ps, 5420 of 6351 cells kept after 1 undo rounds, setup WNS 7.18 ps, hold WNS 5.01 ps, 80 s
  vt_recover: band 65 ps, 1165 of 3015 cells kept after 1 undo rounds, setup WNS 7.16 ps, hold WNS 9.88 ps, 98 s
  vt_recover: band 40 ps, 30 of 857 cells kept after 1 undo rounds, setup WNS 7.16 ps, hold WNS 9.88 ps, 107 s
  vt_recover: 1473 SLVT to LVT, 9803 LVT to RVT, 3384 SLVT to RVT
  vt_recover: 21654 swaps tried, 3610 undone, 5937 cells left alone, 0 masters with no slower twin of the same footprint
  vt_recover: setup WNS 6.66 ps before, 7.16 ps after, hold WNS 4.98 ps before, 9.88 ps after
  vt_recover: 0 pins over the slew or capacitance limit before, 0 after
  vt_recover: 108.8 s

The whole session, with the loading of the database, Liberty and parasitics, took 2 min 43 s on four threads. Every SLVT and LVT master in the block has a slower twin of the same footprint. The kit draws the threshold implants as obstructions, and a comparison that took them in found no twin at all, so only routing and cut layers are compared.

A fresh session on the swapped database, with the same parasitics, gave the slack below. The flow's clock check ran on both databases after its extraction.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - func setup WNS, SS (ps)
     - 6.66
     - 7.16
   * - func hold WNS, FF (ps)
     - 4.98
     - 9.88
   * - func hold WNS, SS (ps)
     - 17.00
     - 28.69
   * - shift setup WNS, SS (ps)
     - 634.50
     - 624.33
   * - shift hold WNS, FF (ps)
     - 4.98
     - 9.88
   * - pins over the slew or capacitance limit
     - 0
     - 0
   * - core_clk insertion delay, SS (ps)
     - 321.8
     - 321.7
   * - core_clk skew, SS (ps)
     - 48.4
     - 48.4

For the power, the same 14,660 swaps were made on sign-off's final database of run signoff-4, and report_power ran as above with sign-off's TT parasitics and activity. A same-footprint swap changes no wire, so the parasitics are taken as they were. The pin capacitances are those of the new cells in Liberty. The activity is the bench's on the unswapped netlist, which a swap of flavour does not change, since glitches are not counted.

.. list-table::
   :header-rows: 1

   * - class
     - before (mW)
     - after (mW)
     - leakage before (mW)
     - leakage after (mW)
   * - SRAMs
     - 16.947
     - 16.947
     - 0.773
     - 0.773
   * - clock tree
     - 6.802
     - 6.780
     - 0.009
     - 0.009
   * - registers
     - 5.888
     - 5.673
     - 0.021
     - 0.003
   * - hold buffers
     - 0.043
     - 0.042
     - 0.000
     - 0.000
   * - combinational
     - 8.122
     - 7.790
     - 0.082
     - 0.024
   * - total
     - 37.802
     - 37.232
     - 0.885
     - 0.810

The table falls by 0.570 mW, of which 0.427 mW is internal, 0.069 mW switching and 0.075 mW leakage. The clock tree row falls only through the lower clock pin capacitance of the swapped registers. With the 30 mW that sign-off adds for the SRAMs, the estimate for the block is 67.23 mW against 67.80 mW. The sign-off command has not run on the swapped database.

The tool's lines after the swaps::

  Group                    Internal    Switching      Leakage        Total
                              Power        Power        Power        Power (Watts)
  ------------------------------------------------------------------------
  Sequential           5.016108e-03 6.533273e-04 3.153846e-06 5.672589e-03  15.2%
  Combinational        7.986036e-03 6.592820e-03 3.344484e-05 1.461230e-02  39.2%
  Clock                0.000000e+00 0.000000e+00 0.000000e+00 0.000000e+00   0.0%
  Macro                1.614125e-02 3.219754e-05 7.734000e-04 1.694684e-02  45.5%
  Pad                  0.000000e+00 0.000000e+00 0.000000e+00 0.000000e+00   0.0%
  ------------------------------------------------------------------------
  Total                2.914346e-02 7.278349e-03 8.099698e-04 3.723178e-02 100.0%
                              78.3%        19.5%         2.2%

.. list-table::
   :header-rows: 1

   * - flavour
     - cells before
     - share before
     - cells after
     - share after
   * - SLVT
     - 6,409
     - 11.6%
     - 1,552
     - 2.8%
   * - LVT
     - 12,441
     - 22.5%
     - 4,111
     - 7.4%
   * - RVT
     - 36,386
     - 65.9%
     - 49,573
     - 89.7%

A copy of the script with its undo step taken out and two more batches (15 and 0 ps) swapped 21,822 cells and reached a setup WNS of −130.56 ps and one new slew violation. Its final check undid all of them and printed ``setup WNS -130.56 ps, hold WNS 10.78 ps or 1 new slew and capacitance violations are worse than allowed, every swap undone``, with the slack back at 6.66 ps and 4.98 ps.

The ECO stage writes its database before the final extraction, since extraction drops the router's patches. Swaps made after that extraction are therefore in memory only, and writing the database again at that point would lose the patches. The trial wrote the swapped database from a session that had read the parasitics from the SPEF and had not extracted.

OpenROAD's ``repair_timing -recover_power PERCENT`` downsizes cells and moves them to a slower flavour on paths with positive slack, for the given percentage of those paths, and ``-match_cell_footprint`` holds it to cells of the same layout boundary. The ORFS flow runs it after global routing, before the detailed route. It is not used here.
