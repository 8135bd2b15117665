Release run of release 2.0
==========================

Run signoff-11 is the release run of release 2.0. Commit 97a55f6 was cloned into an empty folder with the locked limits and the locked bench beside it and an empty build folder. ``signoff lock`` passed, and ``make signoff RECORD=--record THREADS=6`` rebuilt the block from synthesis to GDS at six threads. Every stage printed the lines of the first full pass signoff-10, and the final database has its SHA-256 (cc9ed1bb...), which eco/start.sha256 holds.

The first sign-off run then stopped at once::

  SIGNOFF ERROR: /var/cache/sru-rel20-build/signoff/sru holds files that signoff did not write; give another --out

signoff-10's sign-off had been stopped when this run's script emptied the same folders, and its processes wrote their error files into the new build folder in the second before they ended. The run was stopped, the sign-off folder (build/signoff) was removed, and ``make signoff RECORD=--record THREADS=6`` ran again in the same clone and build. Every stage was up to date by its content hash, so no stage ran again, and it ran both sign-off runs, the project's scripts and the start check. ``signoff run --release`` then ran on both configurations, ``make handoff handoff-check-fails`` wrote and checked the views, and the ECO targets that must fail, the port paths script's failing run and the picture followed, all in the same build.

Tool lines::

  LOCK PASS
  floorplan: die 213.84 x 142.56 um, core 209.52 x 138.24 um, 512 rows
  floorplan: utilization 53.6%
  spares: 1547 cells in 91 clusters, 195.0 um2
  stitch: core chains 519 to 520 flops, spread 0.2%
  wns_ps 43.2
  cts: balance round 2, 1 delay buffers, points from 289.4 to 313.9 ps
  eco: before, setup 40.7 ps at the slow corner, hold 4.0 ps at the fast corner
  eco: 3 hold buffers
  eco: 0 router violations
  vt_recover: setup WNS 31.91 ps before, 20.01 ps after, hold WNS 5.56 ps before, 5.56 ps after
  SIGNOFF PASS sru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS sru_1g1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  signoff: sru and sru_1g1 signed off, every own check passed
  make signoff exit 0 after 2991 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS sru: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS sru_1g1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  release sru_1g1 exit 0 after 1412 s
  handoff: sru.lef outline 213.84 x 142.56 um, the die of 2_floorplan.odb
  handoff: sru.lef has all 384 signal pins at the positions of the pin plan
  handoff: func.sdc names all 384 signal ports
  handoff: func_1g1.sdc names all 384 signal ports
  handoff: shift.sdc names all 384 signal ports
  handoff: every view written, pins match the 386 ports of sru
  handoff-check-fails: the LEF without out_ready, with in_data[0] moved and one row lower was rejected
  handoff exit 0 after 306 s
  metal-eco: build/eco/start-moved/6_final.odb has SHA-256 81d49046..., the released database cc9ed1bb...
  metal-eco-start-fails: the moved database was stopped before the ECO stage
  metal-eco-refuses: every list was refused and no database was written
  FAIL ports: 4 port groups missed at 600 ps
  port-paths-fails: the 600 ps period was rejected

The stages took 4,506 s to GDS (routing 1,954 s, the ECO stage 1,449 s), and the second ``make signoff`` 2,991 s for both sign-off runs one after the other, with the project's scripts beside them, so a make signoff from a clean checkout takes about 125 minutes on six threads.

Both grades sign off the same database. sru runs its workload at 1,000 ps and sru_1g1 at 909 ps, and power and IR drop follow. sru_1g1 has no [[fault]], because the NO_SELECTION fault of sru.toml runs the same bench on the same RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - sru, 1.0 GHz
     - sru_1g1, 1.1 GHz
   * - setup WNS func, SS, TT, FF
     - +111.0, +235.1, +294.7 ps
     - +20.0, +144.1, +203.7 ps
   * - setup WNS shift, SS, TT, FF
     - +644.6, +738.3, +784.1 ps
     - +644.6, +738.3, +784.1 ps
   * - hold WNS func and shift, SS, TT, FF
     - +20.2, +14.3, +5.6 ps
     - +20.2, +14.3, +5.6 ps
   * - power, TT, workload (estimate)
     - 67.98 mW
     - 74.37 mW
   * - leakage, TT
     - 0.818 mW
     - 0.818 mW
   * - static IR drop, VDD and VSS (estimate)
     - 1.89%, 1.52% (5 mW per SRAM)
     - 2.07%, 1.67% (5.5 mW per SRAM)
   * - clock latency, skew, clock-pin slew (sign-off)
     - 282.1 ps, 41.9 ps, 56.2 ps
     - the same
   * - coverage, mutants
     - 659 of 659 lines, 260 of 260 branches, 29 of 30 and 17 of 20 in control
     - the same

The worst VDD drop is at clock_delay_44331 (153.2, 140.1 um), a delay buffer of the tree at the north edge beside u_obuf0, and the worst VSS drop at clkbuf_3_7__f_core_clk (152.7, 105.8 um). Release 1.3's VDD drop of 2.50% was at the leaf buffer of the reach clusters' spare flops beside u_obuf0's clock buffer. In release 2.0 the spare stage placed 91 clusters, 19 of them for reach, against 96, and the drop at 1.0 GHz fell to 1.89%, so the spare flops were neither clock-gated nor moved.

The project's scripts on the final database: scan shift 16 of 16 chains (15 of 519 to 520 flops on core_clk, 91 on apb_clk), four-state run 4 of 4 (372 probes), stall script 637 flops not held, all of the allowed kinds, clock script 318.0 ps insertion delay and 46.9 ps skew at SS (caps 350 and 80 ps), port paths script passing at both periods, floorplan, spare and SLVT check 118 passed with 1.3% SLVT of 55,873 cells::

  ports: 909 ps in_valid, in_last, in_data to registers max    34.4 ps  in_valid -> tile_select[12]$_SDFFE_PN0P_/D
  ports: 909 ps registers to in_ready              max   134.4 ps  core_rst_n_sync$_DFF_P_/QN -> in_ready
  ports: 909 ps out_ready to registers             max   184.4 ps  out_ready -> u_out_port.out_ready_q$_SDFF_PN0_/D
  ports: 909 ps registers to out_valid, out_last, out_data max    40.0 ps  core_rst_n_sync$_DFF_P_/QN -> out_last
  ports: 909 ps APB inputs to registers            max  1682.3 ps  apb_pstrb[1] -> req_wdata[24]$_DFFE_PP_/D
  ports: 909 ps registers to apb_prdata, apb_pready, apb_pslverr max  1980.6 ps  apb_rst_n_sync$_DFF_P_/QN -> apb_prdata[31]

The reset-gated out_* path went from -37.5 ps at 909 ps on release 1.3's block to +40.0 ps with the port branch of the reset tree, and in_ready from +61.0 to +134.4 ps. The input stream lost 72.5 ps against release 1.3 at the same period (+106.9 to +34.4 ps), on in_valid into the tile selection registers, which no change of release 2.0 touched. It was not traced further.

The picture (runs/signoff_11_final.png) was drawn from this run's final database with the picture script of the release commit, which names the two new top-level register groups of the sequencer and the reducer; at 97a55f6 ``make picture`` stopped on corr_next_index, a register that it could not give a unit. The record that ``--record`` wrote is the one that the release commit holds: the sru rows of release 2.0 and new sru_1g1 rows. The sru_rev1 rows of release 1.3 stay as they were.
