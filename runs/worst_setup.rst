Worst setup path
================

At run signoff-2 the worst setup path at SS ran from the core reset synchronizer (core_rst_n_sync) to out_last through the output port buffer, at +24.3 ps. The pin plan put out_valid and out_last beside the output bus, and that path now has +126.8 ps (port paths script, runs/pin_plan.rst). In run signoff-3 the worst path at SS still starts at core_rst_n_sync, but ends at the synchronous reset of a lane register. Sign-off reads it at +6.7 ps::

  Startpoint: core_rst_n_sync$_DFF_P_
  Endpoint: g_lane[3].u_lane.constant_q[22]$_DFF_P_
          291.02  291.02   clock network delay (propagated)
     3  113.26  404.28 ^ core_rst_n_sync$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     3   69.89  474.17 ^ place4070/Y (BUFx3_ASAP7_75t_L)
    31   61.68  535.86 ^ place4060/Y (BUFx5_ASAP7_75t_L)
    33  113.34  649.19 ^ place4059/Y (BUFx3_ASAP7_75t_SL)
    39   93.23  742.42 ^ place4058/Y (BUFx5_ASAP7_75t_L)
    38  101.00  843.42 ^ place4057/Y (BUFx5_ASAP7_75t_SL)
    48  110.28  953.71 ^ place4055/Y (BUFx5_ASAP7_75t_SL)
    30  111.29 1065.00 ^ place4054/Y (BUFx3_ASAP7_75t_L)
     1   48.56 1113.56 v _54896_/Y (NOR2x1_ASAP7_75t_R)
     9   56.33 1169.89 v place2411/Y (BUFx3_ASAP7_75t_L)
         18.87 1188.76 v g_lane[3].u_lane.constant_q[22]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
        249.36 1249.36   clock network delay (propagated)
                  6.66   slack (MET)

The lines above are from the flow's extracted timing of the same database (flow/eco.tcl's SPEF, func constraints, slow corner).

Three things limit it:

- The synchronized reset is one net with one driver, placed at x = 75.5, y = 18.9 um near the core_rst_n pin, and every synchronous reset in the core hangs on it. The placement repair buffered it as a chain: seven buffers in series, each driving 30 to 48 loads and the next buffer, wandering from y = 71 um down to 34 um and up to 91 um. The chain takes 661 ps of the period.
- The synchronizer's leaf has four balancing delay buffers in front of it, so it is clocked at 291 ps, while the lane 3 register below its pipeline clock gate is clocked at 249 ps. That costs 42 ps.
- Of the 53 core_clk endpoints within 50 ps of a miss, 41 start at core_rst_n_sync and 12 at corr_index, the worst path of run closure-1.

Release 1.0 keeps the RTL and the flow as they are, because the path meets timing at every corner. Two fixes were not tried. A balanced buffer tree for the reset net, built by script after placement in place of the chain, would reach the same loads in two or three levels instead of seven. A reset register per unit, loaded from core_rst_n_sync, would cut the net into short ones at the cost of one cycle of reset latency, which the reset's minimum length in the interface manual would have to cover. The second is an RTL change and would need the same review as the plan.

Release 1.1
-----------

In release 1.1 (run signoff-6) no path from core_rst_n_sync is among the 50 worst setup endpoints at SS (runs/reset_plan.rst). The worst path runs from the reducer's result_tag[2] to the SK correction's first sum, at +21.7 ps in the flow's extracted timing of the final database::

  Startpoint: result_tag[2]$_SDFF_PN0_
  Endpoint: u_sk_correct.first_sum_q[17]$_DFF_P_
            268.06 ^ u_reducer.g_stage_gate[7].u_stage_gate.u_icg_1/GCLK (ICGx5_ASAP7_75t_L)
      1.58  315.37 ^ result_tag[2]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
     61.64  377.01 v result_tag[2]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
     30.46  407.47 v rebuffer4225/Y (BUFx6f_ASAP7_75t_L)
     49.75  457.23 v place3066/Y (BUFx5_ASAP7_75t_L)
     45.36  502.59 v place3060/Y (BUFx3_ASAP7_75t_L)
     63.65  566.24 v place3059/Y (BUFx6f_ASAP7_75t_L)
     53.34  619.58 v place3058/Y (BUFx6f_ASAP7_75t_L)
     ...
     51.52 1212.48 ^ _54019_/Y (XOR2x2_ASAP7_75t_R)
           1235.41 ^ u_sk_correct.u_correct_gate.u_icg/GCLK (ICGx5_ASAP7_75t_L)
      1.02 1276.61 ^ u_sk_correct.first_sum_q[17]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                21.66   slack (MET)

Three things limit it. The tag selects the modulus of the result in the correction's first sum, so result_tag[2] fans out through five buffers to about a hundred gates, and reaches its first logic gate 243 ps after its own clock edge. The sum behind it is 15 gates deep. The launch is 38.8 ps later than the capture: the tag register sits below a clone of the reducer's last stage gate, which the balance delayed by one buffer, and the correction's gate has no such buffer. The same path was the worst at +8.4 ps before the ECO stage, when result_tag[2] drove a BUFx24 with 106 loads and the first gate took 171 ps. The ECO stage found five endpoints under its 20 ps margin and resized six cells for them, one to a larger size and five to a faster threshold. The 50 worst endpoints start at corr_index[0] (29), corr_index[1] (10), result_tag[2] (9), u_reducer.low_sum_5[39] and active_select[1].
