Clock routing rule
==================

Up to run signoff-2 the tree was built with -apply_ndr none, so every clock net routed at minimum width and spacing. cts.tcl now walks the tree from core_clk and apb_clk and gives every net that feeds another buffer or a clock gate the rule clock_trunk. Leaf nets, which feed only register and SRAM clock pins, keep the default rule. The tree has 887 nets above the leaves (from the pins through the root and branch buffers, the clock gates and their copies, and the balancing delay buffers) and 724 leaf nets::

  cts: 887 clock nets above the leaves on clock_trunk, 724 leaf nets on the default rule

Attempts
--------

Four rules were tried, each from the same placed database, and judged in detailed routing.

1. Written as ``create_ndr -width {*:2X} -spacing {*:2X}`` and then as ``-width 2X -spacing 2X``. The first stops the command (``missing operand at _@_``). The second is accepted but sets nothing, because the command reads a factor only in the form ``*2``: the rule's layers came out with the default width and a spacing of 0. Run closure-1 routed with this empty rule, so it stands for the default rule below.
2. Double width and spacing on every layer (``-width *2 -spacing *2``). The router's first pass had reached 90% after 23 minutes at 17.9 GB, with 11,916 violations at 80%, against 9 minutes and 7,093 violations for the whole first pass without the rule. The rule widens the clock nets' pin access on M2 and M3 among the registers. The run was stopped.
3. Double width and spacing on the clock layers M4 to M7 only. The violations fell from 17,524 after the first pass to 755 after the fifth, where the default rule had reached 19 after the fourth. Of the 755, 496 on M4 and 217 on M5 were of the kind Rect Only: M4 and M5 take only rectangles (LEF58_RECTONLY in the technology LEF), and a double-width wire leaves a step where it joins a default-width pin stub. The run was stopped.
4. Double spacing on M4 to M7 with the default width, and the default rule on M2 and M3. This rule routed, and it is the one kept (runs closure-2 and signoff-3, which are the same build up to the ECO stage).

Tool lines of attempt 3::

  [INFO DRT-0199]   Number of violations = 755.
  Viol/Layer          M2     M3     M4     V4     M5     M6
  Rect Only            0      0    496      0    217      3

Before and after
----------------

Run closure-1 routed with the empty rule of attempt 1, so it stands for the default rule. Run signoff-3 is the release build with the rule of attempt 4. Both have the pin plan and the hold fixes, and are the same up to the clock tree. Insertion delay and skew are the clock script's, at SS on the extracted routed block, over every core_clk register and SRAM clock pin. Slack at global route is the flow's estimate. Slack of the routed block is the flow's extracted timing for closure-1 and sign-off for signoff-3.

.. list-table::
   :header-rows: 1

   * - figure
     - closure-1, default rule
     - signoff-3, clock_trunk
   * - global route overflow
     - 0
     - 0
   * - hold buffers at global route
     - 101
     - 99
   * - setup and hold slack at global route
     - +29.7 ps, +8.5 ps
     - +10.3 ps, +7.1 ps
   * - router violations after the first pass, the fourth pass and the last
     - 11,885, 19, 0
     - 12,928, 22, 0
   * - DRC markers at sign-off beyond the stock classes
     - not run
     - 0
   * - core_clk insertion delay
     - 338.2 ps
     - 321.8 ps
   * - core_clk skew
     - 42.8 ps
     - 48.4 ps
   * - setup slack of the routed block, SS
     - +35.2 ps
     - +6.7 ps
   * - hold slack of the routed block, FF
     - +5.5 ps
     - +5.0 ps

The rule took 16 ps off the insertion delay. The likely cause is the lower coupling capacitance of the spaced trunk nets, which was not measured. Skew grew by 6 ps and setup slack fell by 29 ps. The tree is balanced on the placement estimate before the rule is set and before any clock net is routed, so the rule changes the branches' arrivals after balancing, and not by the same amount on every branch. The worst path of signoff-3 is launched 42 ps later than it is captured (runs/worst_setup.rst). Balancing on an estimate that knows the rule was not tried.

Tool lines of run signoff-3::

  cts: 887 clock nets above the leaves on clock_trunk, 724 leaf nets on the default rule
  [INFO DRT-0199]   Number of violations = 12928.
  [INFO DRT-0199]   Number of violations = 0.
  PASS core_clk insertion delay 321.8 ps (limit 350.0)
  PASS core_clk skew 48.4 ps (limit 80.0)
