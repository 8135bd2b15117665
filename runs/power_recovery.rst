Power and area recovery
=======================

Release 1.0's power broke down as runs/power_1_0.rst gives it: of the 67.8 mW that the sign-off command reads at TT on the workload, 30 mW are the specification's 5 mW for each of the six SRAMs, added to the SRAMs' own Liberty power of 16.9 mW, and the standard cells take 20.9 mW, of which the clock tree is 6.8 mW, the registers 5.9 mW and the combinational logic 8.1 mW. Leakage is 0.885 mW, 0.112 mW of it in the standard cells, so threshold swaps can win little leakage at the power corner, and most of what they win is internal power.

Margin
------

Before release 1.1's run the margin was fixed at 20 ps of setup slack at SS on the extracted view: three times release 1.0's 6.7 ps, so that recovery spends only slack above what the block is meant to keep (flow/config.tcl, eco_setup_margin and vt_margin). The ECO stage repairs setup to the same 20 ps before threshold recovery runs.

Recovery tried
--------------

repair_timing -recover_power 100 after global routing (run trial-1, flow of 188233f) resized 2,206 cells. The command takes no setup margin, and it took the global-route slack from +4.9 to +2.5 ps, and to -5.0 ps after legalization::

  Iteration |   Area    |  Resized |   WNS    | Endpt
          0 |     +0.0% |        0 |    4.856 | out_last
      final |     -0.1% |     2206 |    2.473 | g_lane[3].u_lane.high_carry_q[16]$_SDFF_PN0_/D
  [INFO RSZ-0141] Resized 2206 instances.

It also downsized placement buffers into the hold delay cells, which the stage allows for its hold repair: place4071 and place2718 became HB4xp67 cells driving 39 and 49 loads, and the extracted view then had 3,995 pins over the slew limit (1,092 ps against 320 ps) and setup at -46.7 ps::

  eco: before, setup -46.7 ps at the slow corner, hold 6.5 ps at the fast corner
  eco: before, 3995 pins over the slew limit, 93 over the capacitance limit

The run was stopped, and the command was taken out of the flow (02e6fcf).

Threshold recovery by slack (flow/vt_recover.tcl, its own stage after the ECO) swaps cells to the slower flavour of the same footprint, so no wire changes. On release 1.0's ECO database, as first written, it swapped 14,660 cells and left setup at +7.16 ps and hold at +9.88 ps; sign-off's power of that database with the same activity fell from 67.80 to 67.23 mW (runs/power_1_0.rst). On the routed block of run trial-2 the same script took back every batch: an endpoint already under the margin, u_sk_correct.first_sum_q[23], lost 0.01 to 0.66 ps although no swapped cell lay on its path or loaded one of its nets. Swapped registers were the cause of the larger losses, since a flop's clock pin load differs between flavours and moves the clock arrivals of its leaf. Registers now keep their threshold, a loss of 0.1 ps or less counts as the noise of incremental delay calculation, and a band that leaves the block worse goes back whole. A band at 45 ps above the margin left the slack at -410 ps, and it stayed there after the band was taken back, so the timer's state and not the database was wrong. Recovery then stopped at the 120 ps band. On trial-2 the script then kept 2,059 swaps (792 SLVT to LVT, 1,267 LVT to RVT) with setup 8.47 to 8.42 ps. The -410 ps was later traced to a stale record in the timer's worst-slack query (run record Threshold recovery and the timer).

Before and after
----------------

Release 1.0 is run signoff-4, release 1.1 run signoff-6. Power is the sign-off command's, at TT on the bench's workload, and its breakdown by class is flow/power_breakdown.py on the command's own per-instance table (power/instances.tsv of each run), which adds up to the command's figures. The SRAMs are counted at their Liberty power in the class rows, and the command adds the specification's 5 mW to each of the six. Both columns find the clock tree by the flow's name patterns, which leave one wire buffer of release 1.0's tree in the combinational row, so its clock tree reads 6.789 mW here against 6.802 mW by the trace of runs/power_1_0.rst.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - block power (sign-off)
     - 67.80 mW
     - 67.51 mW
   * - SRAMs, Liberty power (plus 30 mW by the specification)
     - 16.947 mW
     - 16.942 mW
   * - clock tree (clock buffers, clock gates, delay buffers)
     - 6.789 mW, 1,608 cells
     - 6.839 mW, 1,712 cells
   * - registers
     - 5.888 mW
     - 6.010 mW
   * - hold buffers
     - 0.043 mW, 1,318 cells
     - 0.039 mW, 1,479 cells
   * - combinational logic
     - 8.135 mW, 44,689 cells
     - 7.682 mW, 43,765 cells
   * - internal, switching, leakage
     - 29.570, 7.347, 0.885 mW
     - 29.214, 7.475, 0.824 mW
   * - leakage of the standard cells
     - 0.112 mW
     - 0.051 mW
   * - cells placed, cell area
     - 55,236, 8,355.0 um²
     - 54,577, 8,271.0 um²
   * - SLVT, LVT, RVT
     - 11.6%, 22.5%, 65.9%
     - 2.2%, 19.5%, 78.2%
   * - setup WNS at SS, hold WNS at FF (func and shift)
     - +6.7 ps, +5.0 ps
     - +21.7 ps, +6.7 ps

Tool lines of run signoff-6::

  class                    cells   internal mW  switching mW   leakage mW    total mW
  clock tree                1712         4.365         2.465        0.009       6.839
  registers                 7621         5.203         0.785        0.021       6.010
  hold buffers              1479         0.019         0.021        0.000       0.039
  combinational            43765         3.486         4.177        0.020       7.682
  total                   136628        29.214         7.475        0.824      37.513
  vt_recover: 637 SLVT to LVT, 2019 LVT to RVT, 370 SLVT to RVT
  vt_recover: 3448 swaps tried, 52 undone, 13632 cells left alone, 0 masters with no slower twin of the same footprint
  vt_recover: setup WNS 21.54 ps before, 21.66 ps after, hold WNS 6.72 ps before, 6.72 ps after

The block's power fell by 0.29 mW, 0.4%, and the combinational logic's by 0.45 mW, of which the threshold swaps and the 924 combinational cells fewer (mostly the reset gates) share. The standard cells' leakage halved, from 0.112 to 0.051 mW, and the SLVT share fell from 11.6% to 2.2%: synthesis and placement repair needed fewer fast cells once the reset paths left the critical set (4.3% SLVT at placement against 12.2%), and recovery moved 1,007 SLVT cells to slower flavours. Three figures did not improve. The clock tree rose by 0.05 mW with 104 more cells, the balance's delay buffers (runs/clock_balance.rst). The hold buffers rose from 1,318 to 1,479, all of the rise at global route (99 to 243), where the hold repair reads the global router's estimate of the clock wires while the tree was balanced on the fitted one, so the reset rule and the balancing did not remove their cause. The registers' switching power rose from 0.661 to 0.785 mW with the same 7,621 registers and the same toggle rates, all of it from the load on their QN nets, which synthesis under the reset rule connects to more gates in the lanes (record Register switching power). Power rests on the SRAMs' typical view and on the specification's 5 mW each, so these figures are estimates.
