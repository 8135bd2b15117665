Whole sign-off run on the committed flow
========================================

The committed flow rebuilt the block from synthesis to GDS with ``make final`` (eight threads: synthesis 119 s, floorplan 8 s, power grid 34 s, scan 2 s, global placement 244 s, stitching 2 s, placement 72 s, clock tree 227 s, global route with repair 88 s, detailed route 769 s at 9.5 GB, final 109 s, GDS 7 s). Then ``signoff run signoff/sru.toml --record`` ran every check in both modes at SS, TT and FF, and ``make own-checks`` ran the project's scripts on the routed database. The build folder was the working one, not a clean checkout, but every stage had rerun on the current scripts.

Tool lines::

  [INFO DRT-0199]   Number of violations = 0.
  PASS core_clk insertion delay 334.9 ps (limit 350.0)
  PASS core_clk skew 58.8 ps (limit 80.0)
  stall: PASS, only allowed flops run during a stall
  fourstate: 2 passed, 0 failed
  scan shift: 16 passed, 0 failed
  PASS SLVT share 10.6% of 60512 cells (at most 32%)
  92 passed, 0 failed          (floorplan, pins, chains)
  SIGNOFF FAIL sru (not signed off): 25 passed; failed: slack, electrical, record; open: clocks

The record item failed only on its own pending row, which this run made unnecessary; the row is now removed, and runs/signoff.csv holds the run's figures.

.. list-table::
   :header-rows: 1

   * - figure
     - first full pass (snap1)
     - this run
   * - setup slack, func SS
     - +61.6 ps
     - +38.0 ps
   * - hold slack, func FF
     - −5.0 ps
     - +11.0 ps
   * - hold slack, shift SS
     - −234.5 ps
     - −239.4 ps
   * - clock latency, skew (sign-off)
     - 289 ps, 48 ps
     - 291 ps, 54 ps
   * - clock-pin slew at TT
     - 63.0 ps
     - 64.7 ps
   * - ports without a buffer
     - 92
     - 84
   * - power, IR drop
     - 68.1 mW, 1.74%
     - 68.2 mW, 1.79%
   * - utilization, placed cells
     - 59.3%, 57,955
     - 60.2%, 60,512

The 20 ps hold margin closed hold in func at every corner for 6,652 hold buffers, and with the six SRAM clock nets named apart from their buffers the netlist checks ran without a rename. Still open, in signoff/pending: hold in shift mode on the scan_in paths, because hold is repaired under the func constraints only; the clock-pin slew of eleven apb_clk registers at TT; and the ports without a buffer. The power and IR figures rest on the fakeram's Liberty and the 5 mW per SRAM of the limits, so they are estimates.
