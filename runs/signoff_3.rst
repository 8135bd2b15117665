Sign-off of the release build
=============================

Run signoff-3 was the first release run, and run signoff-4 repeated it at commit 250ebc6 after the fix to the hand-off check described below (runs/signoff_4.rst). Commit 86a2221 was cloned into an empty folder with the locked limits beside it and an empty build folder, ``make signoff RECORD=--record THREADS=8`` rebuilt the block from synthesis to GDS and ran the sign-off command and the project's own scripts, ``signoff run signoff/sru.toml --release`` ran on the same build, and ``make handoff handoff-check-fails`` wrote and checked the hand-off views. The verdict was SIGNOFF PASS, the release check passed with nothing open, and every project script passed. The hand-off check failed on a fault of its own, described below, and passed once that was fixed.

Stage times on eight threads: synthesis 116 s, floorplan 30 s, power grid 39 s, scan 2 s, global placement 292 s, stitching 5 s, placement 76 s, clock tree 162 s, global route with repair 132 s, detailed route 1,643 s, extraction for the ECO 17 s, ECO 1,060 s, final 145 s, GDS 9 s, 62 minutes in all. The detailed route of the ECO stage, which runs the router's first pass over the whole block again for 59 nets, takes most of the ECO's time.

A first clean run fails on slew
-------------------------------

Run closure-2, the same procedure at commit 942e77d, failed the electrical check on six pins, in both modes at SS::

  fail slew/func/SS: 6 pins over; worst eco_hold_56096/Y 0.3935 ns (at most 0.32), u_sk_correct.g_mb[0].u_mb_gate.u_icg_2/ENA 0.3599 ns (at most 0.32)
  SIGNOFF FAIL sru (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed. The two violations had different causes.

- The enable net of a clock gate in the correction unit reaches the gate and its three copies, from x = 78 to 134 um, with 20.1 fF of routed wire on an AO21x1. Global route had estimated it under the limit, so the repair there left it, and the ECO stage repaired only hold. The extracted slew at the gates was 359.9 ps. The flow's own extracted timing of the routed database showed the same five pins.
- The ECO stage placed each hold buffer at the origin of the endpoint's cell. For a std cell that is next to the pin, but for u_obuf1 it is the SRAM's southwest corner, so the hold buffer in front of addr_in[7] drove 16.8 fF of wire to a pin far up the SRAM's west edge.

The ECO stage now repairs slew and capacitance on the extracted view with 10% to spare, under the flow's list of cells not to use, and then places each hold buffer at its pin. A first try without that list let the repair use a hold buffer as a wire buffer and left setup at −38.7 ps, so the list is now set in the ECO stage as in the others. On the routed database of closure-2::

  eco: before, setup 7.7 ps at the slow corner, hold -0.4 ps at the fast corner
  eco: before, 5 pins over the slew limit, 0 over the capacitance limit
  [INFO RSZ-0034] Found 6 slew violations.
  [INFO RSZ-0038] Inserted 9 buffers in 6 nets.
  eco: 7 hold buffers
  eco: 0 router violations
  eco: after, setup 6.7 ps at the slow corner, hold 5.0 ps at the fast corner
  eco: after, 0 pins over the slew limit, 0 over the capacitance limit

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-2
     - closure-2
     - signoff-3
   * - setup slack, func SS
     - +24.3 ps
     - +7.6 ps
     - +6.7 ps
   * - hold slack, func and shift FF
     - +10.8 ps
     - +5.0 ps
     - +5.0 ps
   * - pins over the slew limit at SS
     - 0
     - 6
     - 0
   * - worst slew, SS
     - not read
     - 393.5 ps
     - 269.0 ps
   * - core_clk insertion delay and skew (clock script)
     - 337.3 ps, 56.2 ps
     - 321.8 ps, 48.4 ps
     - 321.8 ps, 48.4 ps
   * - clock-pin slew at TT
     - 46.0 ps
     - 27.8 ps
     - 27.8 ps
   * - power, IR drop (estimates)
     - 68.2 mW, 1.79%
     - 67.8 mW, 1.86%
     - 67.8 mW, 1.86%
   * - placed cells, cell area
     - 60,881, 8,923 um²
     - 55,227, 8,354 um²
     - 55,236, 8,355 um²
   * - die area (locked goal 30,484 to 30,486 um²)
     - 30,485 um²
     - 30,485 um²
     - 30,485 um²

Tool lines of run signoff-3::

  PASS  electrical   13 of 13 items passed, 117 s
  PASS  slack        36 of 36 items passed, 124 s
  PASS  goals        5 of 5 items passed, 0 s
  SIGNOFF PASS sru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... cell_area_um2=8355 wire_length_um=3.1977e+05 power_mw=67.802 period_ns=1 setup_slack_ns=0.006656 hold_slack_ns=0.004982 ...
  16 passed, 0 failed
  stall: PASS, only allowed flops run during a stall
  PASS core_clk insertion delay 321.8 ps (limit 350.0)
  PASS core_clk skew 48.4 ps (limit 80.0)
  PASS SLVT share 11.6% of 55236 cells (at most 32%)
  own checks passed

Tool lines of ``signoff run signoff/sru.toml --release`` on the same build::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS sru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Hand-off views
--------------

``make handoff`` at 86a2221 wrote every view from the routed database and then failed its own check::

  FAIL sru.lef pins off the pin plan: {apb_clk}

The LEF was right and the check was wrong. It read the pin shapes with one regular expression over the whole file, and Tcl gives a whole expression the greediness of its first quantifier, so the expression matched once, from the first pin (apb_clk) to the last rectangle of the file, an M9 strap. So it compared one pin at most. The check came in at commit 942e77d, and this was the first build to reach it. The check now reads the LEF line by line and compares every signal pin (commits f6a6d25 and 250ebc6). At 250ebc6, on the views of the signoff-3 build, which the fix does not touch::

  handoff: sru.lef has 386 pins
  handoff: sru.lef has all 384 signal pins at the positions of the pin plan
  handoff: func.sdc names all 384 signal ports
  handoff: shift.sdc names all 384 signal ports
  handoff: sru_SS.lib has 386 pins
  handoff: sru_TT.lib has 386 pins
  handoff: sru_FF.lib has 386 pins
  handoff: every view written, pins match the 386 ports of sru
  FAIL sru.lef has 385 pins for 386 ports, missing {out_ready}, extra {}
  FAIL sru.lef pins off the pin plan: {in_data[0]}
  handoff-check-fails: the LEF without out_ready and with in_data[0] moved was rejected

The last three lines are ``make handoff-check-fails`` on a copy of the views whose LEF has lost out_ready and has in_data[0] moved by 0.5 um.

What was not checked
--------------------

Power and IR drop rest on the fakeram's typical-only view and the 5 mW per SRAM of the specification, and paths through an SRAM on its typical view, so those figures are estimates. The clock script's clock-path slew branch did not run, because neither SDC sets set_max_transition -clock_path. The sign-off command's DRC deck ran on 66 of the die's 330 windows, and 17,982 markers in 18 rules that stock blocks break too were not judged.
