Clock balancing with the routing rule known
===========================================

In release 1.0 the tree was balanced on the placement estimate before the clock routing rule was set, with clock wires estimated on M5 (runs/clock_rule.rst). The estimate of each register's clock arrival missed the extracted arrival by 22.0 to 56.9 ps, always on the late side, and the spread of that error, 34.9 ps, came on top of the balance. The 48.4 ps of skew that the clock script read on the routed block against 28.6 ps on the estimate is that spread.

Fit of the clock wire estimate
------------------------------

The arrivals at the 7,532 core_clk register clock pins of release 1.0's routed block (run signoff-4) were read at SS with its extracted SPEF, and again with the placement estimate at several clock wire resistances and capacitances, as factors of M5's (OpenSTA, func constraints). The error is the extracted arrival less the estimate.

.. list-table::
   :header-rows: 1

   * - resistance, capacitance
     - mean error (ps)
     - standard deviation (ps)
     - spread (ps)
   * - 1.0, 1.0 (release 1.0)
     - -30.4
     - 4.1
     - 34.9
   * - 1.0, 0.8
     - -13.2
     - 3.5
     - 27.2
   * - 0.7, 0.8
     - -2.1
     - 3.2
     - 20.9
   * - 1.0, 0.6 (used)
     - +4.2
     - 2.9
     - 19.7
   * - 1.0, 0.5
     - +13.4
     - 2.8
     - 16.5
   * - 0.8, 0.6
     - +11.2
     - 2.9
     - 16.4

The capacitance decides the fit, the resistance matters little. The trunk routes at double spacing, so its coupling capacitance is lower than the estimate's, and 0.6 of M5's capacitance with its resistance halves the spread with a small mean error. Further cuts of the capacitance narrow the spread a little more but leave the estimate early by 11 to 13 ps, which the balance does not need and which would hide latency. The fit is the one used (flow/config.tcl, clock_wire_rc), and cts.tcl now sets the rule on the tree as soon as it is built, before the leaf moves and the balance.

Before and after
----------------

Release 1.0 is run signoff-4 (commit 250ebc6). Release 1.1 is run signoff-6 (commit f099fe8), whose flow is that of run signoff-5 up to the ECO stage and gave the same tree. Insertion delay and skew are the clock script's, at SS on the extracted routed block, over every core_clk register and SRAM clock pin. The slack at global route is the flow's estimate after the stage's repairs, the extracted slack is the ECO stage's first reading of the routed block, before any ECO change.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - points at the end of the balance (estimate)
     - 326.3 to 350.7 ps
     - 301.1 to 323.0 ps
   * - delay buffers of the balance
     - 301
     - 425
   * - core_clk insertion delay (clock script)
     - 321.8 ps
     - 340.9 ps
   * - core_clk skew (clock script)
     - 48.4 ps
     - 42.7 ps
   * - error of the estimate at the register clock pins, extracted less estimate (release 1.1 read on run trial-2, whose routed tree is the same)
     - -56.9 to -22.0 ps
     - +3.4 to +19.3 ps
   * - setup slack at global route, then extracted
     - +10.3 ps, then +6.7 ps
     - -2.7 ps, then +8.4 ps
   * - hold buffers after the tree, after global route, in the ECO
     - 1,212, 99, 7
     - 1,234, 243, 2
   * - clock pin slew at TT (sign-off command)
     - 27.8 ps
     - 40.2 ps

Tool lines of run signoff-6::

  cts: 574 clock nets above the leaves on clock_trunk, 706 leaf nets on the default rule
  cts: balance round 1, 37 delay buffers, points from 301.1 to 323.0 ps
  PASS core_clk insertion delay 340.9 ps (limit 350.0)
  PASS core_clk skew 42.7 ps (limit 80.0)

The estimate's error now spreads over 15.9 ps instead of 34.9 ps, and the skew fell by 5.7 ps. Most of what remains is the balance's own step: every point ends within one delay buffer, about 20 ps, of the latest, and the estimate's error adds to that. The global-route estimate and the extraction also agree better in the direction that matters: the slack rose by 11.1 ps from global route to extraction, where in release 1.0 it fell by 3.6 ps.

Two figures got worse. The insertion delay rose by 19.1 ps, to 9.1 ps under the specification's limit. The fitted estimate is early by 3.4 to 19.3 ps on the new tree, where the fit on release 1.0's tree was early by 4.2 ps on average, and the balance now adds 124 more delay buffers, so the chains in front of the early branches come out longer than the estimate says, and the latest sink is later. This was read from the figures above and was not traced to single chains. The hold buffers after global route rose from 99 to 243. The hold repair after the tree reads the fitted estimate of the clock wires, while the repair after global route reads the global router's own estimate. Measured on both builds, the global-route estimate puts the SRAM clock pins 54 to 62 ps later than the fitted one and the registers 33 to 35 ps later, so 133 of the 243 buffers sit at SRAM inputs, while the extracted SRAM arrivals lie within 10.1 ps of the fitted estimate (record Hold buffers at global route). The ECO stage then needed 2 hold buffers instead of 7.
