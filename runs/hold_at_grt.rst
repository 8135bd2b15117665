Hold buffers at global route
============================

The global-route stage (flow/grt.tcl) routes the block, estimates the parasitics from the global routes, repairs slew and setup, and then repairs hold at FF to the flow's 10 ps margin. It inserted 99 hold buffers in release 1.0 (run signoff-4) and 243 in release 1.1 (run signoff-6). The hold repair after the tree had read the placement estimate, in which release 1.1's clock wires carry the fitted estimate (M5's resistance and 0.6 of its capacitance) and release 1.0's carried M5's own values. Measured on both builds, the global-route estimate puts the SRAM clock pins 54 to 62 ps later than the tree's estimate in release 1.1, against about 35 ps at the registers that launch into them. In release 1.1 the SRAM inputs under the margin rose from 52 after the tree to 243 at global route, and they took 133 of the 243 buffers. The extracted routed block puts the SRAM clock pins 8.6 to 10.1 ps after the tree's estimate and 45 to 52 ps before the global-route estimate.

Method
------

flow/hold_at_grt.tcl reads the tree's database (4_cts.odb) with the stage's settings and takes the stage's hold buffers from 5_grt.odb, as the HB cells that the tree's database lacks, each followed through the hold buffers behind it to the pins that it delays. It writes the worst hold path at FF through each of those pins, with the clock paths in full, on placement parasitics, after global routing on global-route parasitics, and again after the stage's slew and setup repairs. Then it runs the stage's hold repair again. For each buffer, flow/hold_at_grt.py takes the pin with the worst slack at global route and splits the change of slack into the clock arrival at capture, the clock arrival at launch, the data delay, the clock reconvergence credit and the library hold time. It stops on a report that is cut short or whose terms do not add up to the slack, and it stopped on a cut report and on one with its library hold lines renamed.

Release 1.0's tree is read with ``set_wire_rc -clock -layer M5``, as its flow set it. That gives a hold WNS of 4.74 ps after the tree, the stage's own 4.7 ps (4_cts.metrics). M5's values from the kit's RC script given as numbers give 4.10 ps, so the two forms are not the same estimate.

::

  BUILD=/var/cache/sru-rel2-build/sru SDC=constraints/func.sdc CLOCK_WIRE_LAYER=M5 \
    HOLD_REPORT=build/holdgrt/hold_at_grt_2.txt HOLD_CONGESTION=build/holdgrt/congestion_2.rpt \
    openroad -threads 4 -exit -no_init flow/hold_at_grt.tcl
  BUILD=/var/cache/sru-rel7-build/sru SDC=constraints/func.sdc \
    HOLD_REPORT=build/holdgrt/hold_at_grt_7.txt HOLD_CONGESTION=build/holdgrt/congestion_7.rpt \
    openroad -threads 4 -exit -no_init flow/hold_at_grt.tcl
  python3 flow/hold_at_grt.py build/holdgrt/hold_at_grt_2.txt
  python3 flow/hold_at_grt.py build/holdgrt/hold_at_grt_7.txt

Tool lines of release 1.0, then release 1.1::

  hold_at_grt: 99 hold buffers added at global route, 108 pins behind them
  hold_at_grt: cts, hold WNS 4.74 ps at the fast corner, endpoints under 10 ps: 49 SRAM inputs, 0 between core_clk and apb_clk, 16 others
  hold_at_grt: grt, hold WNS -2.79 ps at the fast corner, endpoints under 10 ps: 91 SRAM inputs, 0 between core_clk and apb_clk, 47 others
  [INFO RSZ-0046] Found 138 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 99 hold buffers.

  hold_at_grt: 243 hold buffers added at global route, 258 pins behind them
  hold_at_grt: cts, hold WNS 3.59 ps at the fast corner, endpoints under 10 ps: 52 SRAM inputs, 0 between core_clk and apb_clk, 31 others
  hold_at_grt: grt, hold WNS -18.12 ps at the fast corner, endpoints under 10 ps: 243 SRAM inputs, 31 between core_clk and apb_clk, 87 others
  [INFO RSZ-0046] Found 361 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 243 hold buffers.

The repeated repair finds the endpoints and inserts the buffers that the stage's log gives (138 and 99, 361 and 243), and the stage's slew and setup repairs moved none of the slacks behind the buffers (0.00 ps). The 243 buffers of release 1.1 serve 237 endpoints, the 99 of release 1.0 serve 98.

Results
-------

Buffers by the place of launch and capture, with the mean slack after the tree and at global route and the mean change of each term (ps):

.. list-table::
   :header-rows: 1

   * - launch and capture
     - release
     - buffers
     - slack after the tree
     - slack at global route
     - capture clock
     - launch clock
     - data delay
   * - SRAM capture
     - 1.0
     - 53
     - 8.36
     - 5.91
     - +13.28
     - +7.74
     - +2.89
   * -
     - 1.1
     - 133
     - 12.85
     - −7.66
     - +60.89
     - +34.92
     - +4.74
   * - registers under different clock gates
     - 1.0
     - 39
     - 11.86
     - 7.28
     - +13.52
     - +8.07
     - +0.68
   * -
     - 1.1
     - 71
     - 10.97
     - 8.77
     - +39.19
     - +33.45
     - +0.92
   * - registers on different leaves of one gate or of the ungated tree
     - 1.0
     - 5
     - 11.42
     - 8.85
     - +11.01
     - +8.03
     - +0.38
   * -
     - 1.1
     - 14
     - 8.81
     - 8.06
     - +36.84
     - +33.27
     - +0.90
   * - apb_clk launch, core_clk capture
     - 1.0
     - 0
     -
     -
     -
     -
     -
   * -
     - 1.1
     - 21
     - 31.98
     - 2.16
     - +49.23
     - +16.78
     - +3.06
   * - input port launch
     - 1.0
     - 2
     - 13.94
     - 1.11
     - +12.82
     - +6.73
     - −6.42
   * -
     - 1.1
     - 4
     - 14.74
     - −7.09
     - +39.73
     - +19.80
     - +3.74

No buffer sits on a path within one leaf. The clock reconvergence credit moved by −0.2 to −5.8 ps and the library hold time by less than 1.4 ps, except 5.6 ps on the four input port paths of release 1.1.

By capture pin, release 1.1 has 119 buffers on SRAM write data (wd_in, 40 in release 1.0), 14 on SRAM address and enable pins (13), 76 on scan inputs (44) and 34 on functional D pins (2). By unit, u_obuf0 holds 110 buffers (42 in release 1.0), the lanes 33 (20), the top-level registers 34 (6), u_reducer 17 (4), u_obuf1 11 (5), the two constant banks 12 (6) and the remaining units 26 (16). The crossings are the registers that the constant loader reads from apb_clk (select, loader_addr, loader_wdata, rsp_error, rsp_rdata and three in u_const_loader).

The spread of the change over every endpoint that had 10 to 30 ps after the tree was read in a separate session for each build, with the same settings, by ``find_timing_paths -path_delay min -scenes fast -group_path_count 200000 -endpoint_path_count 1 -slack_max 60`` on placement parasitics and again after ``global_route`` on global-route parasitics:

.. list-table::
   :header-rows: 1

   * - endpoints at 10 to 30 ps after the tree
     - release 1.0
     - release 1.1
   * - register inputs, change of slack
     - 7,032, +0.38 ps mean, 1.07 ps standard deviation
     - 7,012, +0.32 ps mean, 1.07 ps standard deviation
   * - SRAM inputs
     - 200, −0.90 ps, 3.47 ps
     - 415, −12.82 ps, 10.41 ps
   * - inputs between the clocks
     - 15, −3.31 ps, 2.44 ps
     - 13, −24.59 ps, 12.22 ps

SRAM clock arrival at FF, and the delay of the first buffer in each SRAM's clock branch, after the tree, at global route and on the extracted routed block (ps). The extracted figures come from the routed database before the ECO stage, read with its extraction and the flow's settings::

  read_db $build/5_route.odb
  read_kit_liberty {slow fast}
  set_kit_rc
  set ::clock_tree_built 1
  read_flow_sdc
  foreach corner {slow fast} { read_spef -corner $corner $build/reports/5_route.spef }
  report_checks -to [get_pins {u_obuf0.u_ram/wd_in[96]}] -path_delay min -scenes fast -format full_clock_expanded -digits 2

.. list-table::
   :header-rows: 1

   * - SRAM
     - release
     - arrival, tree
     - global route
     - extracted
     - first branch buffer, tree
     - global route
     - extracted
   * - u_obuf0
     - 1.0
     - 219.9
     - 233.6
     - 189.4
     - 55.4
     - 61.9
     - 40.4
   * -
     - 1.1
     - 200.6
     - 262.1
     - 210.3
     - 61.7
     - 99.2
     - 68.9
   * - u_obuf1
     - 1.0
     - 222.7
     - 235.5
     - 191.6
     - 58.1
     - 65.1
     - 43.1
   * -
     - 1.1
     - 202.4
     - 263.7
     - 212.5
     - 63.5
     - 102.2
     - 71.9
   * - u_cbank0
     - 1.0
     - 213.1
     - 224.2
     - 188.7
     - 37.9
     - 41.8
     - 29.1
   * -
     - 1.1
     - 199.8
     - 253.9
     - 208.5
     - 50.9
     - 80.7
     - 57.1
   * - u_cbank1
     - 1.0
     - 214.8
     - 226.1
     - 185.5
     - 50.3
     - 56.0
     - 37.0
   * -
     - 1.1
     - 197.3
     - 255.0
     - 205.9
     - 58.5
     - 93.8
     - 65.5

The first buffer of each branch (a BUFx2 delay buffer of the balance) hangs from a long trunk net, clknet_0_core_clk_regs in release 1.1 (9 pins, 255.7 µm between the farthest pins) and clknet_1_1_0_core_clk_regs in release 1.0 (7 pins, 185.3 µm), and its delay includes that net's wire. On the path from stage_wdata[96] into u_obuf0's wd_in[96], the extracted layout moves the launch clock from 165.0 to 172.1 ps and the capture clock from 200.6 to 210.3 ps against the tree's estimate, which costs 2.6 ps of slack. The global-route estimate moves them to 198.6 and 262.1 ps, which costs 27.9 ps.

Cause
-----

In release 1.1 the clock arrivals of the global-route estimate are later than the tree's fitted estimate by 33 to 35 ps at the registers and by 54 to 62 ps at the SRAM clock pins. On the 133 buffers at SRAM inputs of release 1.1 (130 endpoints), the capture clock rose by 60.9 ps on average from the tree to global route and the launch clock by 34.9 ps, and their mean slack fell from 12.85 to −7.66 ps. 30 to 39 ps of each SRAM's rise lies in the first buffer of its clock branch, behind the long trunk net. Register-to-register paths keep their slack on average (+0.3 ps), because launch and capture rise together. The 85 buffers between registers (44 in release 1.0) come from the tail of a spread of 1.07 ps standard deviation, the same in both releases, and from endpoints that were under the margin after the tree already (31, against 16). The 21 buffers between the clocks have the same cause. There the short apb_clk tree rose by 16.8 ps at launch and the core_clk tree by 49.2 ps at capture. In release 1.0 the tree was balanced on M5's own capacitance, which is nearly as late as the global-route estimate. The two estimates differed by 8 to 14 ps, and the SRAM inputs lost 0.9 ps on average.

The extracted arrivals at the SRAM clock pins lie 8.6 to 10.1 ps after the tree's estimate and 45 to 52 ps before the global-route estimate. At the SRAM inputs, the hold repair at global route therefore answers an estimate that the extraction does not confirm, and the tree's fitted estimate is the nearer one.

Release 1.2
-----------

The same scripts on the build of release 1.2's sources (the working build of run trial-4, whose stages equal those of run signoff-7; the trace lifts dont_touch on the spare flops for its repeated repair, as the stages do)::

  hold_at_grt: 377 hold buffers added at global route, 391 pins behind them
  hold_at_grt: cts, hold WNS 5.13 ps at the fast corner, endpoints under 10 ps: 24 SRAM inputs, 0 between core_clk and apb_clk, 134 others
  hold_at_grt: grt, hold WNS -9.86 ps at the fast corner, endpoints under 10 ps: 222 SRAM inputs, 10 between core_clk and apb_clk, 245 others
  [INFO RSZ-0046] Found 477 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 377 hold buffers.

.. list-table::
   :header-rows: 1

   * - launch and capture
     - buffers
     - slack after the tree
     - slack at global route
     - capture clock
     - launch clock
     - data delay
   * - from an input port
     - 136
     - 8.89
     - -1.91
     - +41.80
     - +30.46
     - +1.16
   * - SRAM capture
     - 124
     - 12.88
     - 3.77
     - +44.99
     - +31.73
     - +3.12
   * - different clock gates
     - 95
     - 13.09
     - 7.54
     - +39.59
     - +31.37
     - +0.96
   * - ungated, different leaves
     - 13
     - 11.59
     - 6.84
     - +46.30
     - +38.69
     - +0.60
   * - same clock gate, different leaves
     - 5
     - 11.36
     - 8.31
     - +37.62
     - +31.19
     - +0.83
   * - across core_clk and apb_clk
     - 4
     - 33.55
     - 6.87
     - +44.05
     - +16.71
     - +1.07

The cause is the one of release 1.1: from the tree to global route every clock arrival grows, by 31 ps at the launching side and by 40 to 46 ps at the capturing side, and the SRAM clock pins by 38 to 46 ps (u_obuf0 184.9 to 230.6 ps, its first delay buffer 32.5 to 51.9 ps). Release 1.2 adds 136 buffers on paths from input ports, whose launch term grows by 30.5 ps and capture by 41.8 ps as for the registers. After the tree 134 endpoints other than SRAM inputs were under 10 ps (31 in release 1.1), so more of them fall under the margin at global route. Which ports these are, and why the tree left them closer than in release 1.1, was not read.

Not checked
-----------

Why the global-route estimate of the clock nets is late (the layers that the global router gives the trunk, and per-layer resistance and capacitance without the double spacing of the clock_trunk rule) was not examined. The slack at extraction of each endpoint without its buffer was not read, so how many of the 243 buffers the routed block needs is not known. Only the func constraints with scan_en free, the flow's own, were timed. The spread table and the extracted SRAM arrivals come from sessions that are not in the repository, and their commands are given above.
