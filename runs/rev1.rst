Revision 1: ERROR.NO_SELECTION in metal on release 1.2
======================================================

Revision 1's files (eco/rev1.patch, eco/tb.patch, eco/rev1.edits, eco/start.sha256 with release 1.2's hash and eco/sru_rev1.toml) name release 1.2's database, so they left the main line when release 2.0 folded revision 1 into the RTL. They are kept at commit 4f708f5, the release commit of release 1.3, from which revision 1 is rebuilt, and the paths below are those of that commit.

Revision 1 adds ERROR bit 1, NO_SELECTION, and reads 1 in ID.REVISION (interface manual, section Registers), made in the metal and via masks alone on release 1.2's base layers. Run rev1-dev built it on a copy of release 1.2's final database from the release run signoff-8 (SHA-256 98e876a6..., the value in eco/start.sha256) and signed it off with every check of eco/sru_rev1.toml, at commit 5320b18's edit list and RTL patch, which the later commits keep unchanged. The release run signoff-9 rebuilt both from a clean checkout (section Release run below).

The change
----------

The RTL patch (eco/rev1.patch) adds the register no_selection to sru_const_loader beside frame_flag, brings in_valid to the loader, decodes the clear from bit 1 of the write data, reads the flag as bit 1 of ERROR, moves u_bit_0 of sru_revision to a tie-high and sets the package's ID_VALUE to revision 1. The edit list (eco/rev1.edits) builds the same logic from eleven cells of spare cluster 63 and moves the load of u_bit_0's net to spare_revision_0_high. Integration notes, section Metal-only changes, give every term with its nets and spares. Cluster 63 is the nearest to the pins that the logic joins::

  SPARE_ODB=.../sru/6_final.odb SPARE_TSV=.../sru/spares.tsv \
    SPARE_FROM='select_valid$_SDFFE_PN0P_/QN u_const_loader.frame_flag$_SDFFE_PN0P_/D {req_wdata\[1\]$_DFFE_PP_/QN} _58127_/Y _58114_/Y _86726_/Y {rsp_rdata\[1\]$_SDFF_PN0_/D}' \
    openroad -exit -no_init flow/nearest_spares.tcl

  nearest_spares: ... at 71.00 97.80 um
  nearest_spares: cluster 63, 17 cells, centre 69.23 100.85 um, 4.82 um away
  nearest_spares: cluster 45, 17 cells, centre 71.16 86.07 um, 11.89 um away

Three gates serve in a second role, so that one cluster holds the whole change: the OAI22 with both pairs on the same two nets is a NOR2, the AO22 with both B inputs on the old data term is an AO21, and the flop stores the inverse of the flag, so that its QN (scan_chain_3_401, which also feeds the next flop's SI) gives the flag without an inverter. The flop's clock leaf is clknet_leaf_16_core_clk_regs, the leaf of frame_flag.

Slack of the new paths
----------------------

``make metal-eco-estimate`` applied the list to the start database in memory and timed the two register inputs that it connects on the placement estimate. ``make metal-eco-paths`` timed them on the routed ECO database with its extracted parasitics.

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup SS, estimate
     - setup SS, extracted
     - hold FF, estimate
     - hold FF, extracted
   * - spare_63_flop_0 D (from in_valid)
     - +329.0 ps
     - +358.8 ps
     - +33.8 ps
     - +14.7 ps
   * - rsp_rdata[1] D
     - +212.8 ps
     - +240.0 ps
     - +76.1 ps
     - +73.7 ps

The hold path from in_valid runs through input4348, the AOI22 and the OR2 to the flop, whose clock arrives at 190.7 ps at FF. The estimate gave the AOI22 40.0 ps on the long net4347 and extraction 25.7 ps, so hold came out 19.1 ps below the estimate, still 14.7 ps above the 8 ps uncertainty. No hold buffer was needed, and spare_63_buf2_0 and spare_63_buf4_0 stay unused.

ECO stage
---------

::

  metal_eco: 76 edits read from eco/rev1.edits
  metal_eco: dont_touch lifted and set again on 11 cells and nets
  metal_eco: 25 nets routed again
  metal_eco: 0 router violations

The stage took 1,701 s on four threads (detailed route over the whole block), 9 s for the GDS and 69 s for extraction. After flow/metal_eco.tcl was split into the stage and flow/metal_eco_edits.tcl, which the estimate shares, the stage ran again on the same start and wrote a database with the same SHA-256 (799d5be4...) in 1,610 s, so the stage repeats exactly at its fixed four threads. flow/metal_eco.tcl keeps its own copy of the view writing of flow/final.tcl, since flow/final.tcl is a stage script of release 1.2 and is kept as it is.

Sign-off of rev1-dev
--------------------

``signoff run eco/sru_rev1.toml -D eco=build/eco/dev1/6_final -j 6``, every check, gave 30 passed and one failed: record, since runs/signoff.csv had no row for sru_rev1 yet, which the release run writes with --record.

::

  PASS  frozen       3 of 3 items passed        base_layers, pins, outline: 0 changes
  PASS  goals        10 of 10 items passed      cells added, removed, resized, moved 0; nets_rerouted 27 (at most 35)
  PASS  equiv        6 of 6 items passed        7672 of 7672 registers' next states proved equal to the synthesised netlist
  PASS  rtl          7 of 7 items passed        7911 of 7919 registers proved, 0 differences in 64 random runs of 20000 cycles
  PASS  bench        16 of 16 items passed      12 runs of the patched bench, no_selection among them
  PASS  gatesim      24 of 24 items passed      resynthesized patched netlist and the ECO's final netlist
  PASS  coverage     3 of 3 items passed        lines 653 of 653, branches 260 of 260
  PASS  mutants      2 of 2 items passed        29 of 30, control 17 of 20
  PASS  power        4 of 4 items passed        68.07 mW on test=workload at TT
  PASS  ir           2 of 2 items passed        VDD 2.4997 %, VSS 1.5521 %
  PASS  faults       1 of 1 items passed
  ERROR record       0 of 1 items passed        runs/signoff.csv has no row for sru_rev1

The detailed router moved two nets beside the 25 that the list touches. The [[fault]] removes the set of NO_SELECTION from the patched RTL (tests/faults/no_selection_set.patch, applied to eco/rev1.patch), and bench failed on two runs::

  fail run/test=no_selection: BENCH FAIL at 3435.3 ns (core cycle 3435): ERROR read 00000000, expected 00000002 under mask ffffffff while in_valid is high with no selection
  fail run/test=reset_core: BENCH FAIL at 12545.3 ns (core cycle 12545): ERROR read 00000000, expected 00000002 under mask ffffffff after the core reset, with in_valid held and no selection

With the clear of bit 1 removed instead, only no_selection failed (ERROR read 00000002, expected 00000000 after writing bit 1), and on release 1.2's RTL every run of the patched bench failed at its first ID read (53520430, expected 53521430).

The project's scripts on revision 1 (``make own-checks-rev1``) passed: scan shift 16 of 16 chains of the ECO's netlist and the broken chain rejected, four-state run 4 of 4 (370 probes, the new flag among them), stall script 7,622 flops with 637 not held (u_const_loader's new flag among the register interface's), clock script 309.5 ps insertion and 35.3 ps skew on the ECO's extraction, floorplan check 118 passed with 11 spares used by the edit list off their tie and 1,525 unused with every input on it. The hand-off views of revision 1 were written into build/eco/sru/handoff and checked against release 1.2's floorplan (outline 213.84 x 142.56 um, 384 signal pins at the pin plan), and the spoiled copy was rejected on the missing pin, the moved pin and the outline.

Checks seen to fail
-------------------

``make metal-eco-start-fails`` moved one logic cell of a copy of release 1.2's database::

  spoil: _47851_ (INVx1_ASAP7_75t_R) moved from x = 84.024 to 84.186 um at y = 22.410 um
  metal-eco: build/eco/start-moved/6_final.odb has SHA-256 750da54d..., release 1.2's database 98e876a6...
  metal-eco-start-fails: the moved database was stopped before the ECO stage

``make metal-eco-frozen-fails`` moved the same cell in a copy of revision 1's database::

  FAIL  frozen       2 of 3 items passed, 71 s
        fail base_layers: 2 changes: _47851_ (INVx1_ASAP7_75t_R gone from 84.024 22.41 MX), _47851_ (INVx1_ASAP7_75t_R new at 84.186 22.41 MX)

The floorplan check, given the edit list with release 1.2's own database, where the spares are still tied, failed on them::

  FAIL every used spare off its tie (11 not: spare_63_nand2_0, spare_63_nand2_1, spare_63_nor2_0, spare_63_nor2_1, spare_63_and2_0)

Release 1.2 against revision 1
------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (signoff-8)
     - revision 1 (rev1-dev)
   * - setup WNS func SS, TT, FF
     - +20.2, +173.1, +241.6 ps
     - +20.2, +171.4, +241.2 ps
   * - setup WNS shift SS, TT, FF
     - +643.8, +733.3, +781.0 ps
     - +643.7, +735.0, +781.4 ps
   * - hold WNS func and shift SS, TT, FF
     - +20.3, +11.9, +5.6 ps
     - +20.3, +11.9, +5.6 ps
   * - power at TT on the workload (estimate)
     - 68.065 mW
     - 68.065 mW
   * - leakage at TT
     - 0.820 mW
     - 0.820 mW
   * - static IR drop VDD, VSS
     - 2.50%, 1.55%
     - 2.50%, 1.55%
   * - cells after synthesis (sign-off count), at sign-off
     - 51,720, 56,488
     - 51,908, 56,488
   * - registers
     - 7,621
     - 7,622
   * - spares used, left
     - 0, 1,536 and 4 revision tie-highs
     - 11 and spare_revision_0, 1,525 and 3 revision tie-highs
   * - nets rerouted ([frozen])
     - none
     - 27 (25 touched)
   * - wire length, vias
     - 329,107 um, 556,860
     - 329,186 um, 557,002

Setup at TT fell 1.7 ps on the output budget of out_last. Its data path is the same to the picosecond (522.6 ps), but the register that the constraints take as the reference of the core_clk port budgets, the one nearest the mean clock arrival, is now loader_wdata[59] in place of u_broadcast.g_parity[0].g_v[2].value[11], whose clock arrives 1.6 ps later at TT. Why the reference moved was not traced further; the new flop is one more timed register in the mean. The other worst slacks moved by 1.7 ps at most, up or down. Power and IR drop are the same to 0.1 uW and 0.1 mV, because the workload always writes a selection before it offers a beat, so the new flag never toggles there, and the eleven spares were already powered. The synthesized cell count rose by 188 for one flop and a few gates, since synthesis maps the patched RTL anew; the layout's cells are release 1.2's.

Not done or weak
----------------

- The APB unit bench leaves revision 1's new in_valid input of the loader unconnected and the smoke bench reads only ERROR bit 0, so only the top-level bench checks NO_SELECTION.
- The interface manual does not say whether in_valid in the two to three cycles between core_rst_n falling and the internal reset can set the flag. The reset clears it either way, so the bench cannot tell.
- The first access after a core reset may end with PSLVERR or return zero, and the bench accepts either.
- The workload gives the new flag no activity, so its power is that of a static register.
- The same four mutants survive as in release 1.2 (doc/verification.rst).
