Sign-off from a clean checkout
==============================

Commit 046fc39 was cloned into an empty folder with an empty build folder, and ``make signoff RECORD=--record THREADS=8`` rebuilt the block from synthesis to GDS and ran the sign-off command on every check in both modes at SS, TT and FF, followed by the project's own scripts. ``make handoff handoff-check-fails`` then wrote the hand-off views from the same database. The verdict was SIGNOFF PASS, and every project script passed. A later ``signoff run signoff/sru.toml --release`` on the same build, at commit da8fc9d with only documents changed, also gave SIGNOFF PASS, with every recorded figure within the record check's tolerance of runs/signoff.csv.

Stage times on eight threads: synthesis 119 s, floorplan 8 s, power grid 35 s, scan 1 s, global placement 246 s, stitching 3 s, placement 72 s, clock tree 248 s, global route with repair 95 s, detailed route 903 s (9.8 GB), extraction for the ECO 19 s, ECO 420 s, final 121 s, GDS 8 s. The sign-off command took 855 s with eight jobs.

Causes and fixes
----------------

Run signoff-1 left three items open. Each had one cause in the flow.

Hold in shift mode missed by up to 239 ps on the scan_in paths and on the crossing paths. The flow repaired hold only under the func constraints, where the two clocks are asynchronous and have no hold check between them, while the tester drives them in phase in shift. The apb_clk tree was also about 250 ps earlier than the core_clk tree, so every path from apb_clk into core_clk needed that much delay. A first attempt kept the hold check between the clocks in the flow and let repair insert hold buffers. It met hold, but the buffers used up the 1 ns bound of the crossing, and global route ended at −15.2 ps of setup on req_addr to loader_wdata. The committed fix gives the apb_clk root nine delay buffers, which brings the mean arrival at its registers to 318 ps against 335 ps for core_clk, and keeps the hold check between the clocks in the flow's SDC only (under ::scan_en_free). Global route then ended at +16.8 ps of setup and +14.4 ps of hold.

Eleven apb_clk register clock pins had 64.7 ps of slew at TT against 60 ps. The tree builder had left their leaf buffer about 70 um from them. A leaf buffer whose clock pins exceed 50 ps at the slow corner in the placement estimate now moves to the middle of its sinks. Two leaves moved, and the worst clock-pin slew at TT fell to 46.0 ps.

84 ports reached logic with no buffer. Placement now runs buffer_ports first (199 input and 165 output buffers).

The routed block then missed hold by 3.0 ps at FF on one scan path (in_ibuf_wdata[120] to u_broadcast.g_parity[0].g_v[0].value[2]/SI), in the flow's extracted timing and at sign-off alike. The new ECO stage reads the SPEF of the routed database, puts a hold buffer in front of each endpoint under 5 ps, and routes the touched nets again. Extraction drops the router's patches from the database in memory, and a detailed route after it crashed on 2,251 broken nets, so extraction now runs in a session of its own.

Tool lines::

  cts: leaf clkbuf_3_7__f_apb_clk, 10 sinks, 84.0 ps, moved to 124.0 86.2
  cts: apb_clk round 0, 9 delay buffers, mean arrival 318.1 ps against 334.7 ps
  [INFO RSZ-0032] Inserted 6664 hold buffers.
  eco: before, setup 23.5 ps at the slow corner, hold -3.0 ps at the fast corner
  eco: after, setup 23.5 ps at the slow corner, hold 9.0 ps at the fast corner
  eco: 0 router violations
  SIGNOFF PASS sru: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  PASS core_clk insertion delay 337.3 ps (limit 350.0)
  PASS core_clk skew 56.2 ps (limit 80.0)
  PASS SLVT share 10.5% of 60881 cells (at most 32%)
  own checks passed

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-1
     - signoff-2
   * - setup slack, func SS
     - +38.0 ps
     - +24.3 ps
   * - hold slack, func FF
     - +11.0 ps
     - +10.8 ps
   * - hold slack, shift SS
     - −239.4 ps
     - +28.4 ps
   * - clock-pin slew at TT
     - 64.7 ps
     - 46.0 ps
   * - ports without a buffer
     - 84
     - 0
   * - core_clk latency and skew (sign-off)
     - 291 ps, 54 ps
     - 291 ps, 51 ps
   * - core_clk latency and skew (clock script, SS, extracted)
     - 334.9 ps, 58.8 ps
     - 337.3 ps, 56.2 ps
   * - power, IR drop
     - 68.2 mW, 1.79%
     - 68.2 mW, 1.79%
   * - utilization, placed cells
     - 60.2%, 60,512
     - 60.3%, 60,881

Setup slack fell by 14 ps. The worst path at SS now runs from the core reset synchronizer (core_rst_n_sync) to out_last, through the new output buffer.

What was not checked
--------------------

The lock check is not applicable in a checkout that has no locked limits beside it, as in this clean clone; the same check passes in the project's working checkout. Power and IR drop rest on the fakeram's Liberty and the 5 mW per SRAM of the limits, and paths through an SRAM rest on its typical view, so those figures are estimates. The clock script's clock-path slew branch did not run, because neither SDC sets set_max_transition -clock_path.
