Rehearsal of a metal-only change on release 1.2
===============================================

Run rehearsal-1 (commit 898f532) made revision 1 of release 1.2 in the metal and via masks alone, on a copy of the final database of release 1.2's release run (signoff-7, commit c260a50). The copy has the SHA-256 of that database (98e876a6...), and the final database of the release run signoff-8, rebuilt from a clean checkout of commit 0ba2f28, has the same SHA-256, so the rehearsal started from release 1.2's database itself. The rehearsal is not a release, and the release's RTL, scripts, bench and build were left as they are.

The rehearsal's files are those of commit 159dbe6, the last before revision 1: eco/rev1.patch, eco/rev1.edits and eco/sru_rev1.toml there, and the Makefile targets rehearsal-synth, rehearsal and rehearsal-frozen-fails. Revision 1 of release 1.3 (runs/rev1.rst) replaced the change in those files and renamed the targets (eco-synth, signoff-rev1, metal-eco-frozen-fails), so the commands below run as written only in that commit.

The change
----------

.. list-table::
   :header-rows: 1

   * - part
     - RTL (eco/rev1.patch)
     - in metal (eco/rev1.edits)
   * - revision field
     - u_bit_0 of sru_revision becomes a tie-high, so ID bits 15:12 read 1
     - the load of u_bit_0's net (_57910_/A) moves to spare_revision_0_high
   * - idle cycle after a last beat
     - last_beat_q <= in_valid && ready_now && in_last, without reset, and ready_now = in_ready_q && !last_beat_q replaces in_ready_q in accept and in_ready
     - seven spares of cluster 73, below

Registers are SDFH cells with QN only, so in_ready_q is on its QN net _02372_ inverted, and that net also feeds the SI of spare_67_flop_0 in the scan chain. In metal, ready_now is built inverted (ready_now_n = in_ready_q_n | last_beat_q) and takes over the two logic loads of _02372_, the NOR2 _91691_ of in_ready and the inverter _59231_ of accept, while the chain stays on _02372_. The spare flop's QN (scan_chain_0_442) already drives the next spare flop's SI, so last_beat_q comes from that net through an inverter.

.. list-table::
   :header-rows: 1

   * - spare
     - inputs
     - output
   * - spare_73_inv_0 (INVx1)
     - scan_chain_0_442 (QN of spare_73_flop_0)
     - eco_last_beat (last_beat_q)
   * - spare_73_or2_0 (OR2x2)
     - _02372_, eco_last_beat
     - eco_ready_now_n, to _91691_/B, _59231_/A and the NOR below
   * - spare_73_nand2_0 (NAND2x1)
     - net4347 and net4346 (in_valid and in_last after their input buffers)
     - eco_last_input_n
   * - spare_73_nor2_0 (NOR2x1)
     - eco_last_input_n, eco_ready_now_n
     - eco_last_beat_next
   * - spare_73_buf2_0 (BUFx2), spare_73_buf4_0 (BUFx4)
     - eco_last_beat_next
     - eco_last_beat_d, a delay for hold, since the path from the pins is otherwise three cells
   * - spare_73_flop_0 (SDFHx1)
     - D = eco_last_beat_d, CLK, SE and SI as placed
     - scan_chain_0_442

Cluster 73 is the nearest to the input port's pins by the Manhattan distance of its centre, 4.77 um, and the next is 23.56 um away::

  SPARE_ODB=/var/cache/sru-rel12-build/sru/6_final.odb SPARE_TSV=/var/cache/sru-rel12-build/sru/spares.tsv \
    SPARE_PORTS="in_valid in_last in_ready" openroad -exit -no_init flow/nearest_spares.tcl

  nearest_spares: ports in_valid in_last in_ready at 0.04 133.07 um
  nearest_spares: cluster 73, 17 cells, centre 4.29 133.59 um, 4.77 um away
  nearest_spares: cluster 88, 17 cells, centre 17.15 139.52 um, 23.56 um away

in_ready_q itself stands at (66.3, 120.0) um, about 75 um from the cluster, so its QN net and the two loads that it hands to the OR2 gain that length of wire twice.

Commands
--------

::

  make rehearsal-synth THREADS=4
  make rehearsal ECO_START=/var/cache/sru-rel12-build/sru THREADS=4
  make metal-eco-refuses ECO_START=/var/cache/sru-rel12-build/sru THREADS=4
  make rehearsal-frozen-fails ECO_START=/var/cache/sru-rel12-build/sru THREADS=4

``make rehearsal-synth`` patched the copy of rtl/ and synthesized it into build/eco/synth (51,748 cells against 51,726 for release 1.2). ``make rehearsal`` found that synthesis current, copied the release's database, ran the stage, streamed the GDS, extracted in its own session and ran ``signoff run eco/sru_rev1.toml`` with every check but bench, gatesim, coverage and mutants, on four cores.

Results
-------

The sign-off run passed 22 checks and failed four (power, ir, goals and record), for the reasons given below. Bench, gatesim, coverage and mutants were not run.

Tool lines::

  metal_eco: 38 edits read from eco/rev1.edits
  metal_eco: dont_touch lifted and set again on 7 cells and nets
  metal_eco: 13 nets routed again
  metal_eco: 0 router violations
  [INFO] No orphan cells in the final layout
  setup_wns_ps 20.2
  hold_wns_ps 5.6
  PASS  frozen       3 of 3 items passed, 101 s
          pass base_layers: 0 changes
          pass pins: 0 changes
          pass outline: 0 changes
  PASS  equiv        6 of 6 items passed, 187 s
          pass registers: 7673 of 7673 registers' next states proved equal to the synthesised netlist
  PASS  rtl          7 of 7 items passed, 647 s
          pass registers: 7912 of 7920 registers' next states proved equal to the RTL
          pass random: 0 differences from the RTL in 64 random runs of 20000 cycles
  PASS  routing      6 of 6 items passed, 499 s
          pass opens: 0 of 56121 signal nets open
          pass rules: 0 violations
          pass shorts: 0 shorts
  PASS  drc          3 of 3 items passed, 939 s
          note: 18475 markers lie in 19 rules that stock blocks break too, and are not judged
  PASS  lvs          7 of 7 items passed, 169 s
          pass gds/wires: 0 wires, vias or pins of the database are missing from the GDS
          pass opens: 0 of 56123 nets open
  PASS  slack        36 of 36 items passed, 236 s
  PASS  clocks       16 of 16 items passed, 426 s
          pass port_skew/func/SS/core_clk: 0.013816 ns (at most 0.05), in_ibuf_wdata[127]$_DFF_P_/CLK at 0.2591, mean 0.2729; 0 of 274 port registers over
  ERROR power        0 of 1 items passed, 508 s
          error run: the workload test=workload fails on the final netlist: BENCH FAIL at 135.3 ns (core cycle 135): ID read 53521430 (PSLVERR 0), expected 53520430
  ERROR ir           0 of 1 items passed, 508 s
  ERROR goals        2 of 4 items passed, 0 s
          error bench_lanes: this run measured no figure bench_lanes
          error lane_cycles_per_coefficient: this run measured no figure bench_cycles_per_coefficient
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for sru_rev1: run once with --record, and commit it
  figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=15 router_violations=0 drc_violations=0
  SIGNOFF FAIL sru_rev1 (not signed off): 22 passed; failed: power, ir, goals, record; not applicable: antenna, rebuilt, levels, faults; not run: bench, coverage, mutants, gatesim

The stage touched 13 nets, and [frozen] counted 15 rerouted, so the detailed router moved the wires of two neighbouring nets as well. Placement, macros, grid, size, structure, crossings, design, lock, corners, parasitics, electrical, sdc, constrained and exceptions passed too.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup (ps)
     - hold (ps)
   * - func
     - SS
     - +20.2
     - +20.3
   * - func
     - TT
     - +173.1
     - +11.9
   * - func
     - FF
     - +241.6
     - +5.6
   * - shift
     - SS
     - +643.8
     - +20.3
   * - shift
     - TT
     - +733.3
     - +11.9
   * - shift
     - FF
     - +781.0
     - +5.6

Each figure is the sign-off command's slack figure of the mode and corner, the worse of register and output paths. The worst setup and hold equal those of release 1.2's own extracted view (setup +20.2 ps at SS and hold +5.6 ps at FF in build/sru/6_final.metrics), and their paths lie outside the change. On the ECO's extracted view (OpenSTA, func constraints) the new flop's input has 39.0 ps of hold slack at FF, of which the two spare buffers give 26.4 ps, and the worst setup path through eco_ready_now_n, from in_ready_q to the pin in_ready, has 156.4 ps at SS, with 121.6 ps in the OR2 on its long wire.

Checks that failed
~~~~~~~~~~~~~~~~~~

- power and ir run the bench's workload on the final netlist, and the locked bench reads ID first and stops when it is not revision 0 (BENCH FAIL at 135.3 ns, ID read 0x53521430, expected 0x53520430). They fail for the same reason as the four bench checks, which row E5 of the design review did not count.
- goals needs bench_lanes and bench_cycles_per_coefficient, which only the bench check measures.
- record finds no row for sru_rev1 in runs/signoff.csv. The rehearsal is not a release, so it was not run with --record.

The same reading of ID stops every run of the bench on the patched RTL: ``signoff run eco/sru_rev1.toml --only bench -j 4 -v --out build/signoff/rev1-bench`` gave 0 of 11 runs passed, each with "BENCH FAIL at 135.3 ns (core cycle 135): ID read 53521430 (PSLVERR 0), expected 53520430". The function of the idle cycle therefore rests on equiv and rtl, and no simulation of revision 1 has been run.

Rerun without the workload checks
---------------------------------

Run rehearsal-2 ran the sign-off command again on the same ECO database, GDS and extraction, with power, ir, goals and record left out as well as the four bench checks (the check list of ``make rehearsal`` from commit 9e1e557 on)::

  signoff run eco/sru_rev1.toml --only lock,design,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,routing,antenna,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,levels,faults -j 4 -v --out build/signoff/rev1b

  PASS  frozen       3 of 3 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
  PASS  routing      6 of 6 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  slack        36 of 36 items passed
  figures: ... cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=15 ... setup_slack_ns=0.0202 hold_slack_ns=0.005604 ...
  SIGNOFF PARTIAL sru_rev1 (not signed off): 22 passed; not applicable: antenna, rebuilt, levels, faults; not run: bench, coverage, mutants, gatesim, power, ir, goals, record

Every named check passed (lock, design, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained and exceptions), in about 15 minutes on four cores. The verdict is PARTIAL because checks were left out, and power and IR drop of revision 1 are not judged.

Refusals and the frozen failure
-------------------------------

``make metal-eco-refuses`` on the copy of release 1.2's database::

  eco/refused/add.edits: metal_eco: line 3 (add BUFx2_ASAP7_75t_R eco_buffer): 'add' is not a metal edit, only net, connect and disconnect are allowed
  eco/refused/busy.edits: metal_eco: line 2 (connect spare_0_inv_0 A spare_1_low): spare_0_inv_0/A is on spare_0_low, disconnect it first
  eco/refused/move.edits: metal_eco: line 2 (move spare_0_nand2_0 10.0 20.0): 'move' is not a metal edit, only net, connect and disconnect are allowed
  eco/refused/short.edits: metal_eco: net spare_1_low has 2 drivers
  metal-eco-refuses: every list was refused and no database was written

``make rehearsal-frozen-fails`` on the rehearsal's database::

  spoil: _47851_ (INVx1_ASAP7_75t_R) moved from x = 84.024 to 84.186 um at y = 22.410 um
  FAIL  frozen       2 of 3 items passed, 70 s
          fail base_layers: 2 changes: _47851_ (INVx1_ASAP7_75t_R gone from 84.024 22.41 MX), _47851_ (INVx1_ASAP7_75t_R new at 84.186 22.41 MX)
  rehearsal-frozen-fails: the moved cell was rejected

Run times
---------

.. list-table::
   :header-rows: 1

   * - step
     - time
   * - metal_eco (pin access 5 min 6 s, detailed routing 21 min 21 s, four iterations from 19 violations to 0)
     - 1,622 s
   * - GDS from the DEF
     - 8 s
   * - extraction and timing
     - 64 s
   * - sign-off run of the 30 named checks on four cores
     - about 16 min
   * - ``make rehearsal`` in all, synthesis already built
     - 44 min 2 s
   * - ``make metal-eco-refuses``
     - 11 s
   * - ``make rehearsal-frozen-fails``
     - 75 s

The detailed router passes over the whole block although only 13 nets lost their wires, so the stage's time hardly depends on the size of the change.

Trial on release 1.1
--------------------

Before release 1.2's database existed, the stage was run on release 1.1's routed block, which has no spares, with an edit list that swaps the two inputs of the NAND2 _48072_ (nets net3084 and _06427_). It routed the 2 nets again with 0 router violations in 1,578 s, the GDS streamed in 8 s, and extraction gave setup +21.7 ps and hold +6.7 ps, the figures of release 1.1. A sign-off configuration of its own in the build folder, with the same limits, read 0 changes in base layers, pins and outline and nets_rerouted=2 with --only frozen, and passed routing, drc, lvs and parasitics with --only on those four.
