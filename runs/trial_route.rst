Trial route and first whole sign-off run
========================================

To find the faults of the later stages early, one of the clock-tree trials (a trunk from the southwest pin to the south strip, gates moved to the middle of their registers, leaf buffers below them, the tree builder above) was taken through global and detailed routing and fill by a short exploratory script outside the committed flow, with no repair after the tree, and streamed to GDS with the platform's layer map. The whole sign-off command then ran on it in both modes at SS, TT and FF. This run is not reproducible from the committed files; its figures only steered the flow that followed.

Tool lines::

  GRT: total overflow 0, usage M2 24.9%, M3 16.6%, M4 10.1%, M5 1.8%, M6 7.9%
  worst slack max 26.17   (after global routing, SS)
  [INFO DRT-0199]   Number of violations = 3.
  Elapsed (wall clock) time: 26:59 (detailed route, 6 threads), 10.7 GB
  [INFO DPL-0001] Placed 95025 filler instances.

Sign-off figures (``signoff run -D final=...``, 16 checks passed)::

  setup_slack_func_SS_ns 0.024647   setup_slack_func_FF_ns 0.2513
  hold_slack_func_FF_ns -0.038573   hold_slack_shift_SS_ns -0.287448
  clock_latency_ns 0.331            clock_skew_ns 0.0627   clock_slew_ps 63.0
  drc_violations 0                  router_violations 3    utilisation_pct 57.4

Passed: lock, design, bench, coverage, mutants, size, placement, macros, grid, lvs, drc, corners, constrained, exceptions, sdc, goals.

Failed, with their causes:

- gatesim, equiv, rtl, structure, crossings, power and ir could not run: the tree's trunk buffers and their nets share the name clock_trunk_0, and Yosys refuses the final netlist ("Cannot add cell clock_trunk_0 because a signal with the same name was already created"). The flow must name nets and cells apart.
- parasitics: eight clock nets (the two trunk nets and the SRAM clock nets hung on the register tree after the tree was built) are only partly routed.
- routing: three Rect_Only markers on M5 at the core_clk pin, where the trunk's wire meets the pin.
- slack: hold misses at every corner (527 to 2,674 endpoints in func, worst −46 ps, and up to −287 ps on scan inputs in shift), since this trial repaired nothing after the tree.
- electrical: 13 to 18 pins over the 320 ps slew limit of the Liberty.
- clocks: the apb_clk tree gives 63 ps of clock-pin slew at TT against 60 ps.
- record: no runs/signoff.csv yet.

Setup is met at every corner after routing with extracted parasitics, so no RTL change was called for by timing. The fixes above belong to the flow's clock-tree, repair and routing stages.
