First full pass to GDS and the whole sign-off run
=================================================

The placed design went through the committed clock-tree, routing and final stages (``make final``) with a hold margin of 10 ps, and the whole sign-off command ran on the result in both modes at SS, TT and FF (run snap1, ``signoff run signoff/sru.toml -D final=...``). Six nets of the SRAM clock branches carried the names of their buffers, which stops Yosys when it reads the final netlist; in this run they were renamed on a copy of the database before sign-off, and the committed clock-tree script now names nets and cells apart, with a hold margin of 20 ps. The next ``make signoff`` therefore rebuilds a slightly different database.

Clock tree
----------

Fourteen structures were tried at the clock-tree stage, each judged by the latest and earliest arrival at the slow corner. A placed trunk of two BUFx24 from the southwest pin to a tap in the south strip made every branch about 38 ps later than a tree rooted at the pin, because the tree builder still put its own root at the centre of the sinks, so the tree is rooted at the pin. The decisive change was cloning every clock gate that drives more than 32 registers by position (140 copies), which took one buffer level out below the large gates.

.. list-table::
   :header-rows: 1

   * - structure
     - latest (ps)
     - earliest (ps)
     - skew (ps)
   * - stock tree from the pin
     - 419.1
     - 312.6
     - 106.5
   * - trunk to the south strip, tree builder below it, own balancing
     - 415.7
     - 379.0
     - 36.8
   * - from the pin, own balancing
     - 381.5
     - 345.6
     - 35.9
   * - from the pin, gates cloned to at most 32 registers
     - 347.4
     - 320.4
     - 27.0

Tool lines::

  cts: balance round 2, 0 delay buffers, points from 324.5 to 347.4 ps
  GRT: overflow 0; after repair setup_wns_ps 13.1, hold_wns_ps 6.6
  [INFO DRT-0199]   Number of violations = 0.     (route 905 s, 9.5 GB, 8 threads)
  PASS core_clk insertion delay 335.2 ps (limit 350.0)
  PASS core_clk skew 53.5 ps (limit 80.0)

Sign-off figures (run snap1)::

  setup_slack_func_SS_ns 0.0616     hold_slack_func_FF_ns -0.0050
  hold_slack_ns -0.2345 (shift)     clock_latency_ns 0.289   clock_skew_ns 0.048
  power_mw 68.1                     ir_drop_pct 1.74         drc_violations 0
  router_violations 0               utilisation_pct 59.3     placed_cells 57,955

Passed (25): lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners, parasitics, constrained, exceptions, sdc, goals. Not applicable: frozen, antenna (the kit has no antenna rules), rebuilt, levels, faults.

Failed, each listed in signoff/pending:

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
   * - hold/func/FF
     - −5.0 ps, 2 endpoints
     - hold repaired at a 10 ps margin on global-route parasitics lost 15 ps to extraction
   * - hold/shift at SS, TT, FF
     - −234.5, −182.8, −150.7 ps
     - scan_in to the first flop of each chain; the flow repairs hold under the func constraints, where the apb_clk to core_clk crossing carries no hold check
   * - clocks slew/TT
     - 63.0 ps against 60 ps
     - eleven apb_clk register clock pins on the tree builder's default tree
   * - electrical slew/SS
     - 320.5 ps against 320 ps
     - one clock-gate enable
   * - electrical port_buffers
     - 92 ports
     - the flow does not buffer ports
   * - record
     - no runs/signoff.csv
     - recorded once the misses are closed

The project's clock script passed on this database. The scan shift simulation, the four-state run, the stall script and the floorplan check were run on the placed database of the same flow and passed; they were not repeated on this routed database before the run was recorded.

.. image:: first_pass_final.png
