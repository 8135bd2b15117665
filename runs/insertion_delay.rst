core_clk insertion delay
========================

Release 1.1 (run signoff-6) reached its core_clk registers 340.9 ps after the pin at SS on the routed block, against the specification's 350 ps. The next release asks for 330 ps or less with the skew well under 80 ps. The tree of release 1.1 was read sink by sink from the pin at SS, on the CTS stage's database with the placement estimate and on the routed block with its extracted SPEF (OpenSTA, func constraints, latest rising arrival less the pin's own). The changes below were tried on a copy of release 1.1's placed database through the CTS stage, and the two with the lowest estimate also through global routing.

What sets the latest sink
-------------------------

The tree builder takes the 243 clock gates (103 gates and their 140 copies) as macro sinks and builds a separate tree for the 443 ungated registers. The gate tree is an H-tree of a root and three levels behind wire4226, a BUFx10 that the tree builder's net repair put on the wire from the pin, and its third level reaches every branch at 146.9 to 148.2 ps, so the trunk itself is balanced. The spread comes at the leaves. The tree builder groups the gates four to a leaf buffer over a cluster diameter of up to 168 um, and the gates are reached, ahead of any delay buffer, between 201.2 and 236.9 ps, 222 of the 243 of them by 215 ps. The eight latest hang on two leaves. clkbuf_leaf_17_core_clk drives u_reducer.g_stage_gate[1].u_stage_gate.u_icg_3 69 um away, and clkbuf_leaf_13_core_clk drives two gates near x = 68 um and two near x = 165 um, so the leaf move of the CTS stage puts it between them, 48 to 61 um from each. Below a gate, the gate, the branch's root and leaf buffers and the leaf wire add about 74 ps.

The balance pads every point to the latest one, 320.8 ps at the registers of u_icg_3, and only those eight gates keep no delay buffer. It adds 425 delay buffers, one in front of the gates of 6,460 of the 7,089 gated registers and five or six in front of every ungated leaf and SRAM buffer, whose registers and SRAM pins are reached in 176 to 209 ps without them. The ungated registers (286.8 to 318.4 ps) and the SRAMs (307.3 to 317.0 ps) end below the latest gated register, so neither the SRAM feed point nor the ungated tree sets the insertion delay. The latest sink is a register of u_sequencer.u_pipe_gate.u_icg_5 at (76, 108) um, about 180 um of Manhattan distance from the pin at (5.1, 0) um, and its one delay buffer overshoots the target by 2.5 ps.

.. list-table:: Latest sink of release 1.1, u_sequencer.u_pipe_gate.u_icg_5 branch, SS
   :header-rows: 1

   * - part of the path
     - CTS estimate (ps)
     - extracted (ps)
   * - pin to the delay chain (port buffer, root, three levels, leaf)
     - 223.8
     - 237.7
   * - delay chain (one BUFx2)
     - 25.1
     - 25.7
   * - clock gate
     - 25.7
     - 26.0
   * - branch root and leaf buffers
     - 24.0
     - 25.4
   * - leaf wire
     - 24.7
     - 26.1
   * - arrival
     - 323.3
     - 340.9

The same sink is the latest on the routed block, 17.6 ps above the estimate. Over all gated registers the extracted arrival exceeds the estimate by 4.6 to 18.8 ps (mean 11.5 ps). The trunk from the pin to the gate accounts for 9.4 ps of that mean and up to 14.9 ps, and each of the other parts for under 1 ps. The ungated registers, whose chains are longer, reach 334.4 ps and the SRAMs 325.8 ps on the routed block. At this offset, 330 ps at sign-off needs about 312 ps at the estimate, 11 ps below release 1.1's.

Trials
------

Trials 1 to 3 each change one thing in the CTS stage on release 1.1's placed database. The base row is that stage run again unchanged, and its cts report lines and its slack match release 1.1's.

1. Cluster diameter of 40 um for the gate tree (``-macro_clustering_max_diameter 40``). The tree builder kept groups of four and made 62 clusters instead of 61, but one leaf still drove u_icg_1 of u_sequencer.u_pipe_gate 67 um away, the sink region grew and the third level came about 11 ps later. The latest point before the balance rose from 320.8 to 332.1 ps.
2. Gates moved to a nearer leaf. After the tree builder, a gate more than 30 um from its leaf buffer was moved to the output of the nearest leaf buffer of the gate tree. Seven gates moved, from 51.7 to 103.2 um away to 13.6 to 38.7 um. The latest point before the balance fell to 301.3 ps, and 207 of the 275 points needed no delay buffer.
3. Branch root buffers removed. Every clock gate drove the leaf buffers of its branch directly, without the root buffer that the tree builder puts below it. This takes one BUFx16f stage out of every gated path, but the gate then drives the larger load itself, and the latest point before the balance fell by 12.0 ps to 308.8 ps. The eight late gates stayed the latest points, and after the balance the ungated registers, now six delay buffers deep, were the latest sinks.
4. Trials 2 and 3 together.

The port buffer and the root were also resized on the base tree and timed again with the estimate, at the clock pin of u_sequencer.u_pipe_gate.u_icg_5, reached at 248.9 ps. A BUFx16f in place of wire4226 (BUFx10) took 2.9 ps off, a BUFx24 there added 1.5 ps, and a BUFx24 as root added another 4.9 ps, since the larger input loads the stage before. The trunk buffers are not what sets the delay.

.. list-table:: CTS stage at SS with the placement estimate, then global routing
   :header-rows: 1

   * - figure
     - base
     - trial 1
     - trial 2
     - trial 3
     - trial 4
   * - latest point before the balance
     - 320.8 ps
     - 332.1 ps
     - 301.3 ps
     - 308.8 ps
     - 292.0 ps
   * - core_clk insertion delay, estimate
     - 323.3 ps
     - 340.1 ps
     - 306.4 ps
     - 316.5 ps
     - 297.5 ps
   * - core_clk skew, estimate
     - 36.5 ps
     - 43.0 ps
     - 38.2 ps
     - 32.4 ps
     - 31.5 ps
   * - clock buffers of the tree builder
     - 1,028
     - 1,029
     - 1,028
     - 785
     - 785
   * - delay buffers of the balance
     - 425
     - 427
     - 174
     - 434
     - 251
   * - hold buffers after the tree
     - 1,234
     - 1,085
     - 987
     - 1,221
     - 1,082
   * - setup and hold slack after the tree
     - +3.5 ps, +3.6 ps
     - +3.7 ps, +2.6 ps
     - +10.3 ps, +5.0 ps
     - −3.5 ps, +3.4 ps
     - −2.4 ps, +4.1 ps
   * - setup slack at global route (TNS)
     - −2.7 ps (−4.4 ps)
     - not run
     - −12.9 ps (−32.9 ps)
     - not run
     - −13.5 ps (−44.5 ps)
   * - hold buffers at global route
     - 243
     - not run
     - 383
     - not run
     - 319

Tool lines of the base and of trial 2::

  [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 168.0 um.
  cts: latest point u_reducer.g_stage_gate\[1\].u_stage_gate.u_icg_3/CLK 320.8 ps
  cts: balance round 1, 37 delay buffers, points from 301.1 to 323.0 ps

  cts: u_sk_correct.g_alpha\[0\].u_alpha_gate.u_icg moved from clkbuf_leaf_13_core_clk (103.2 um) to clkbuf_leaf_30_core_clk (18.7 um)
  cts: u_reducer.g_stage_gate\[1\].u_stage_gate.u_icg_3 moved from clkbuf_leaf_17_core_clk (51.7 um) to clkbuf_leaf_18_core_clk (34.3 um)
  cts: latest point u_reducer.g_stage_gate\[1\].u_stage_gate.u_icg_3/CLK 301.3 ps
  cts: balance round 1, 41 delay buffers, points from 281.4 to 306.1 ps

Result
------

Trial 2 takes 16.9 ps off the estimated insertion delay with the skew at 38.2 ps, and cuts the delay buffers from 425 to 174, but it loses 10.2 ps of setup slack at global route. Its hold buffers fall from 1,234 to 987 after the tree and rise from 243 to 383 at global route, 1,370 against 1,477 in all. After the tree its setup slack is the better one (+10.3 against +3.5 ps), so the loss shows only in the global route reading. The worst path at global route is the same in the three runs that went through it, from result_tag[2] under u_reducer.g_stage_gate[7].u_stage_gate.u_icg_1 to u_sk_correct.first_sum_q[23] under u_sk_correct.u_correct_gate.u_icg, with about 910 ps of logic. In the base both gates have one delay buffer, and at the CTS estimate the capture branch is reached 5.7 ps after the launch branch. With the lower target the capture gate needs no delay buffer, and its branch is reached 12.0 ps before the launch branch. The setup repair at global route brings the path to +0.9 ps in the base and +0.0 ps in trial 2, and the reading after the hold buffers, the legalization and the incremental route leaves it at −12.9 ps, where the base ended at −2.7 ps. Trial 4 loses the same way on the same path. The balance ends each point anywhere within one delay buffer (about 20 ps) below the target, and no buffer of the kit is much faster than the step (BUFx2 and BUFx3 start at 14 to 19 ps at SS), so a lower target moves single branches across that step and changes the skew of single paths by up to one step.

Trial 2 was also routed (0 router violations) and read before the ECO stage, with the flow's extraction, on the same terms as release 1.1's routed block. The project's clock script read an insertion delay of 318.3 ps and a skew of 38.7 ps, against 341.2 and 42.8 ps on release 1.1's routed block before its ECO (340.9 and 42.7 ps at sign-off). On the routed block the gain is 22.9 ps, more than at the estimate, because the routed latest sink lies 11.9 ps above the estimate here against 17.6 ps in release 1.1. That difference was not traced to parts of the path. The extracted setup slack is −2.3 ps against +8.4 ps, and the hold slack +6.8 ps against −3.1 ps. The worst extracted path runs from result_tag[2] to u_sk_correct.first_sum_q[17], behind the same two gates, and its capture branch comes 19.2 ps earlier than in release 1.1, its launch branch 3.5 ps earlier. The ECO stage, which repairs setup to 20 ps on the extracted view, took the block to +21.0 ps with 37 cells added or resized and placed no hold buffers, where release 1.1 needed 9 cells to reach +21.5 ps. After its routing repairs it read +21.3 ps setup and +6.8 ps hold (release 1.1 +21.5 and +6.7 ps), and the clock script read 318.0 ps insertion and 38.7 ps skew on the ECO's database. Threshold recovery and the final stage were not run, and the table gives the figures before the ECO.

.. list-table:: Routed block before the ECO stage, SS, extracted
   :header-rows: 1

   * - figure
     - release 1.1
     - trial 2
   * - core_clk insertion delay (clock script)
     - 341.2 ps
     - 318.3 ps
   * - core_clk skew (clock script)
     - 42.8 ps
     - 38.7 ps
   * - latest ungated register, latest SRAM
     - 334.6 ps, 326.0 ps
     - 313.2 ps, 303.6 ps
   * - setup slack at SS, hold slack at FF
     - +8.4 ps, −3.1 ps
     - −2.3 ps, +6.8 ps

Tool lines of the clock script and of the ECO stage on trial 2's routed block::

  register   gated       7089    287.4    318.3
  PASS core_clk insertion delay 318.3 ps (limit 350.0)
  PASS core_clk skew 38.7 ps (limit 80.0)
  eco: before, setup -2.3 ps at the slow corner, hold 6.8 ps at the fast corner
  eco: after setup repair, setup 21.0 ps at the slow corner, hold 6.8 ps at the fast corner
  eco: 0 hold buffers
  eco: after, setup 21.3 ps at the slow corner, hold 6.8 ps at the fast corner
  PASS core_clk insertion delay 318.0 ps (limit 350.0)

The flow is therefore left as it is. Trial 2 meets the release's 330 ps with 12 ps to spare on the routed block, and the ECO stage recovers the setup that it costs, so it is the change to take up once the global-route reading is no longer the gate for it, or together with a balance that is aware of setup slack.
