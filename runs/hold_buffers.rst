Hold buffers at their cause
===========================

Run signoff-2 placed 6,664 hold buffers after the clock tree (RSZ-0032), 89 after global routing and one in the ECO stage, 11% of its 60,881 placed cells. flow/hold_breakdown.tcl takes a database after the tree, follows every hold buffer to the endpoint that it serves, removes all of them, and reads the worst hold path of each endpoint at FF without them, under the flow's constraints (scan_en free, hold checked between the clocks). flow/hold_breakdown.py counts the buffers by endpoint, by the place of launch and capture in the clock tree, and by the slack that the endpoint had without them.

Breakdown
---------

Run signoff-2, after the tree (4_cts.odb of that build), 6,664 buffers:

.. list-table::
   :header-rows: 1

   * - endpoint
     - launch and capture
     - buffers
     - slack without them: under −10 ps
     - −10 to 0 ps
     - 0 to 10 ps
     - 10 to 20 ps
     - 20 ps and over
   * - scan input (SI)
     - across a clock gate or its copy
     - 4,083
     - 173
     - 739
     - 2,324
     - 816
     - 31
   * - scan input
     - same leaf buffer
     - 1,077
     - 0
     - 0
     - 0
     - 1,031
     - 46
   * - scan input
     - different leaves, same gate
     - 542
     - 0
     - 0
     - 6
     - 521
     - 15
   * - scan input
     - across the two trees, or from scan_in
     - 16
     - 16
     - 0
     - 0
     - 0
     - 0
   * - functional D, or a buffer in front of one
     - across a clock gate
     - 357
     - 256
     - 15
     - 30
     - 37
     - 19
   * - functional D
     - different leaves
     - 287
     - 167
     - 111
     - 7
     - 2
     - 0
   * - functional D
     - from an input port
     - 116
     - 115
     - 0
     - 1
     - 0
     - 0
   * - functional D
     - across the two trees or same leaf
     - 10
     - 1
     - 0
     - 0
     - 1
     - 8
   * - input port buffer
     - from the port, or across the trees from scan_in
     - 160
     - 143
     - 2
     - 4
     - 9
     - 2
   * - SRAM input
     - across a clock gate
     - 16
     - 16
     - 0
     - 0
     - 0
     - 0
   * - all
     -
     - 6,664
     - 887
     - 867
     - 2,372
     - 2,417
     - 121

Both checks need nearly all of them. The SDFH cell's hold checks on D and SI carry no condition on SE, so the sign-off command times every scan hop and every functional path in func at FF as well as in shift (7,606 SI endpoints in func FF and 7,621 in shift FF in that run's reports). Only the 39 buffers across the two trees serve shift alone, since func has no hold check between the asynchronous clocks.

Two causes stand out. 4,790 buffers (72%) sat on scan hops that met hold without them by 0 to 20 ps or more: the 20 ps margin alone called for them. And 4,083 sat on scan hops whose launch and capture flops hang below different clock gates or gate copies, whose branches are balanced only to within one delay buffer (20 ps at SS). Those hops held the 912 scan buffers that hold really needed. The chains were stitched by position alone, so a chain crossed between gate branches at almost every hop. The balancing buffers of cts.tcl were not a cause: scan hops within one leaf or below one gate needed no buffer at all without the margin.

Fixes
-----

- Stitching keeps the flops of each clock gate together within a chain (flow/stitch.tcl). The chain still covers the same strip and keeps its count, so balance is unchanged (502 to 503 flops).
- The hold margin of the tree and global-route repair falls from 20 to 10 ps. Of the 3,473 endpoints within 40 ps of a miss after the tree in run signoff-2, the extracted slack after routing fell short of the placement estimate by a median of 0.1 ps and by more than 8.8 ps at 1% of them (21 endpoints by more than 10 ps, worst 29.7 ps, u_broadcast.g_parity[0].g_v[0].value[2]/SI). The ECO stage puts a hold buffer before each endpoint that the extracted layout shows under 5 ps, so the tail goes there. That is the written reason for the 10 ps that stays: it covers 99% of the difference between the estimate and extraction, and the rest costs an ECO buffer each.

Run closure-1, after the tree, 1,212 buffers. Run signoff-3 is the same build up to the tree, and flow/hold_breakdown.tcl gave it the same table:

.. list-table::
   :header-rows: 1

   * - endpoint
     - launch and capture
     - buffers
     - slack without them: under −10 ps
     - −10 to 0 ps
     - 0 to 10 ps
     - 10 to 20 ps
     - 20 ps and over
   * - scan input
     - across a clock gate or its copy
     - 513
     - 3
     - 83
     - 402
     - 25
     - 0
   * - scan input
     - different leaves, across the trees, from scan_in
     - 28
     - 15
     - 1
     - 9
     - 3
     - 0
   * - functional D, or a buffer in front of one
     - different leaves
     - 259
     - 49
     - 183
     - 27
     - 0
     - 0
   * - functional D, or a buffer in front of one
     - across a clock gate
     - 240
     - 200
     - 4
     - 31
     - 5
     - 0
   * - functional D
     - other
     - 4
     - 1
     - 0
     - 1
     - 0
     - 2
   * - input port buffer
     - from the port, or across the trees from scan_in
     - 148
     - 143
     - 1
     - 3
     - 1
     - 0
   * - SRAM input
     - across a clock gate, different leaves
     - 20
     - 18
     - 2
     - 0
     - 0
     - 0
   * - all
     -
     - 1,212
     - 429
     - 274
     - 473
     - 34
     - 2

Tool lines, run signoff-2 and run closure-1::

  [INFO RSZ-0046] Found 7086 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 6664 hold buffers.

  [INFO RSZ-0046] Found 1436 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1212 hold buffers.

The remaining scan buffers sit where a chain passes from one gate's group to the next, or between the copies of one gate. The 473 buffers on endpoints with 0 to 10 ps are the margin's own cost.

Before and after
----------------

Run signoff-2 is the last build before the fixes and run signoff-3 the release build, with the pin plan and the clock rule as well. Hold buffers are counted where the flow inserted them. Cells, area, power and slack are the sign-off command's, with power on the workload at TT.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-2
     - signoff-3
   * - hold buffers after the tree
     - 6,664
     - 1,212
   * - hold buffers at global route
     - 89
     - 99
   * - hold buffers in the ECO stage
     - 1
     - 7
   * - placed cells
     - 60,881
     - 55,236
   * - cell area
     - 8,923 um²
     - 8,355 um²
   * - power
     - 68.2 mW
     - 67.8 mW
   * - setup slack, func SS
     - +24.3 ps
     - +6.7 ps
   * - hold slack, func FF
     - +10.8 ps
     - +5.0 ps

Both modes pass hold with 1,318 buffers in all, a fifth of the 6,754 before. The ECO stage's share rose from 1 to 7 with the smaller margin, as expected, and every one of them was routed clean.
