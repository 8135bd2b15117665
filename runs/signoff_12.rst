Release run of release 2.1
==========================

Run signoff-12 is the release run of release 2.1, new base layers of release 2.0 with two corrections of its function and scan_en timed at sign-off. Commit 42ce7f1 was cloned into an empty folder with the locked limits and the locked bench beside it and an empty build folder. ``signoff lock`` passed, and ``make signoff RECORD=--record THREADS=6`` rebuilt the block from synthesis to GDS at six threads in 4,526 s. Its sign-off part was stopped at its start, because its last step compares the final database with eco/start.sha256, which still held release 2.0's hash. Commit 24e4459 records the new hash (14b50757...), and the clone was moved to it. No stage ran again, since every stage's inputs had the same content.

The sign-off of 24e4459 failed the crossing check of both grades (sru 8 of 9 items), and was stopped once sru had shown it::

  FAIL  crossings    8 of 9 items passed, 133 s
  shift  apb_rst_n  asynchronous  u_apb_reset_sync.stage1  apb_clk  UNLISTED
  shift  core_rst_n  asynchronous  u_core_reset_sync.stage1  core_clk  UNLISTED

With scan_en held at 1 in shift mode, the reset pins and the synchronized resets reached no synchronizer's D pin in that mode, so the two reset entries of signoff/sru_block.toml named func alone. Timed as an input, scan_en no longer hides those paths, and the check finds the same four reset crossings in shift mode. Commit a0e3f6b lets both entries apply in every mode (9 of 9 items in a run of the crossing check alone on the same database), and the sign-off folder was removed before the next run.

``make signoff RECORD=--record THREADS=6`` at a0e3f6b, in the same clone and build with no stage run again, then gave SIGNOFF PASS for sru (29 passed) and sru_1g1 (28 passed), with every project script passing and the start check matching, in 2,808 s. ``signoff run --release`` followed on both configurations, then ``make handoff handoff-check-fails``, ``make picture``, and ``make metal-eco-start-fails metal-eco-refuses port-paths-fails``, all in the same build. The hand-off views were written at 24e4459, whose hand-off scripts are those of a0e3f6b.

Tool lines::

  LOCK PASS
  floorplan: die 213.84 x 142.56 um, core 209.52 x 138.24 um, 512 rows
  floorplan: utilization 53.6%
  spares: 1581 cells in 93 clusters, 199.3 um2
  stitch: core chains 519 to 520 flops, spread 0.2%
  wns_ps 32.7
  cts: balance round 2, 0 delay buffers, points from 309.1 to 330.5 ps
  setup_wns_ps 2.6
  router_violations 0
  eco: before, setup 29.2 ps at the slow corner, hold -10.5 ps at the fast corner
  eco: 4 hold buffers
  eco: 0 router violations
  vt_recover: setup WNS 29.29 ps before, 20.45 ps after, hold WNS 5.25 ps before, 5.25 ps after
  SIGNOFF PASS sru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
  SIGNOFF PASS sru_1g1: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  signoff: sru and sru_1g1 signed off, every own check passed
  make signoff exit 0 after 2808 s
  SIGNOFF PASS sru: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  release sru exit 0 after 1707 s
  SIGNOFF PASS sru_1g1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  release sru_1g1 exit 0 after 1436 s
  handoff: sru_shift_SS.lib scan_en has setup_rising arcs to apb_clk, core_clk
  handoff: sru_shift_SS.lib scan_en has hold_rising arcs to apb_clk, core_clk
  handoff: every view written, pins match the 386 ports of sru
  handoff-check-fails: the LEF without out_ready, with in_data[0] moved and one row lower, and the shift model without the setup of scan_en were rejected
  handoff exit 0 after 396 s
  metal-eco: build/eco/start-moved/6_final.odb has SHA-256 7124e752..., the released database 14b50757...
  metal-eco-start-fails: the moved database was stopped before the ECO stage
  metal-eco-refuses: every list was refused and no database was written
  FAIL ports: 4 port groups missed at 600 ps
  port-paths-fails: the 600 ps period was rejected

The stages took 4,526 s to GDS (routing 2,151 s, the ECO stage 1,219 s), and the sign-off part 2,808 s, so a make signoff from a clean checkout takes about 122 minutes on six threads.

What changed
------------

The input port gives the loader its framing condition in the beat's cycle instead of a register of it, so ERROR.FRAME is set at the end of the cycle in which its beat is accepted, as NO_SELECTION is for in_valid. A clear one cycle after the beat now removes it, and a read one cycle after the beat returns it. The bank loader refuses a BANK_CMD write with WRITE = 1, with PSLVERR and no effect, until a byte of BANK_DATA has been written or a word read into it since the core reset, so a write that the master holds across both resets no longer copies the cleared BANK_DATA into the bank. shift.sdc no longer holds scan_en at 1, so the shift mode times it with the 2.5 ns budget of the south edge, and the hand-off gains a shift-mode Liberty view per corner that carries its arcs.

Synthesis gives 51,837 cells (sign-off count) against release 2.0's 51,908. The placed design has 32.7 ps at 909 ps against 43.2 ps in release 2.0's first full pass, and the tree's balance points end at 330.5 ps against 313.9 ps.

Figures
-------

Both grades sign off the same database. sru runs its workload at 1,000 ps and sru_1g1 at 909 ps, and power and IR drop follow.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0, 1.0 GHz (signoff-11)
     - release 2.1, 1.0 GHz
     - release 2.1, 1.1 GHz
   * - setup WNS func, SS, TT, FF
     - +111.0, +235.1, +294.7 ps
     - +111.5, +233.8, +296.2 ps
     - +20.5, +142.8, +205.2 ps
   * - setup WNS shift, SS, TT, FF
     - +644.6, +738.3, +784.1 ps
     - +630.9, +723.5, +772.4 ps
     - the same
   * - hold WNS func and shift, SS, TT, FF
     - +20.2, +14.3, +5.6 ps
     - +15.7, +10.0, +5.2 ps
     - the same
   * - power, TT, workload (estimate)
     - 67.98 mW
     - 68.26 mW
     - 74.67 mW
   * - leakage, TT
     - 0.818 mW
     - 0.819 mW
     - 0.819 mW
   * - static IR drop, VDD and VSS (estimate)
     - 1.89%, 1.52%
     - 1.90%, 1.74%
     - 2.08%, 1.91%
   * - clock latency, skew, clock-pin slew (sign-off)
     - 282.1 ps, 41.9 ps, 56.2 ps
     - 303.7 ps, 38.4 ps, 47.5 ps
     - the same
   * - coverage, mutants
     - 659 of 659 lines, 260 of 260 branches, 29 of 30 and 17 of 20 in control
     - 662 of 662 lines, 263 of 263 branches, 29 of 30 and 17 of 20 in control
     - the same
   * - timed endpoints
     - 33,578
     - 41,722
     - the same

The shift-mode figures changed with scan_en. With scan_en free the functional paths are timed in shift mode too, so the timed endpoints grew by 8,144 and shift setup is now set by the reset pins' bound to their synchronizers (+630.9 ps, apb_rst_n to u_apb_reset_sync.stage1), where it was a scan path before. The slowest pin of the block is now on the scan_en net, 311.5 ps at the SE pin of a clock gate of the reducer against the kit's 320 ps, since placement repair buffered scan_en as a chain of eleven BUFx5 and one BUFx8 that reaches its last loads about 2.25 ns after the pin at SS.

At 1.0 GHz the worst VDD drop is at clkbuf_3_7__f_core_clk (152.7, 84.5 um), and the VSS drop at the same buffer. At 1.1 GHz the worst VDD drop is at clock_delay_54758 (153.2, 140.1 um), a delay buffer of the tree at the north edge beside u_obuf0, as in release 2.0.

The project's scripts on the final database: scan shift 16 of 16 chains (15 of 519 to 520 flops on core_clk, 91 on apb_clk), four-state run 4 of 4 (372 probes), stall script 637 flops not held, all of the allowed kinds, clock script 337.9 ps insertion delay and 41.2 ps skew at SS (caps 350 and 80 ps), port paths script passing at both periods and in shift mode, floorplan, spare and SLVT check 118 passed with 1.4% SLVT of 56,129 cells, and the checks of make bench-checks (early select 12 of 12 at both periods, the ERROR bench 112 of 112, all four faulty copies rejected, both early select faults caught)::

  ports: 909 ps  in_valid, in_last, in_data to registers          max    59.5 ps  in_valid -> tile_select[13]$_SDFFE_PN0P_/D
  ports: 909 ps  registers to in_ready                            max   141.2 ps  core_rst_n_sync$_DFF_P_/QN -> in_ready
  ports: 909 ps  out_ready to registers                           max    95.1 ps  out_ready -> u_out_port.out_ready_q$_SDFF_PN0_/D
  ports: 909 ps  registers to out_valid, out_last, out_data       max    35.2 ps  core_rst_n_sync$_DFF_P_/QN -> out_valid
  ports: 909 ps  APB inputs to registers                          max  1522.5 ps  apb_pstrb[0] -> req_wdata[21]$_DFFE_PP_/D
  ports: 909 ps  registers to apb_prdata, apb_pready, apb_pslverr max  2004.8 ps  apb_rst_n_sync$_DFF_P_/QN -> apb_prdata[27]
  ports: shift   scan_en to registers and clock gates             max  5126.4 ps  scan_en -> req_wdata[27]$_DFFE_PP_/SE
  ports: shift   scan_en to scan_out                              max  4506.8 ps  scan_en -> scan_out[13]
  ports: shift   scan_en to registers and clock gates             min    65.4 ps  scan_en -> u_apb_reset_sync.stage1$_DFF_P_/SE
  ports: shift   scan_en to scan_out                              min    96.4 ps  scan_en -> scan_out[5]

The framing path from in_last into FRAME is not among the worst port paths: in_valid into the tile selection registers stays the worst input path, at +59.5 ps at 909 ps against release 2.0's +34.4 ps.

The insertion delay of 337.9 ps meets the cap of 350 ps by 12.1 ps, less than the 20 ps that the specification keeps under it. The tree's own estimate ended at 330.5 ps, 19.5 ps under the cap, and extraction added 7.4 ps. The block was not rebuilt for it, since the cap holds at sign-off and the skew is 41.2 ps.

CI (.ci/run on a clean checkout with an empty HOME) passed on a0e3f6b in 997 s and on the record commit 955bbc3 in 975 s.

Not run or not checked: the flow through placement on 42ce7f1 was not compared with a dev build, since this run was the only build of release 2.1. No trial tried to shorten the scan_en chain.
