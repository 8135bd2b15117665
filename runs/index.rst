Runs
====

Each run that decided something has a record beside this table. Slack is at the slow corner (SS, 0.63 V, 100 C) unless the record says otherwise. Figures that rest on the fakeram timing view, which is typical only, are estimates.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - area
   * - trial-synthesis
     - 85ac3a8
     - synthesis, LANES 4 and 3
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 53,048 cells (LANES 4), 48,044 cells (LANES 3)
   * - first-placement
     - 85ac3a8
     - detailed placement
     - +55.6
     - 0
     - not run
     - not run
     - not run
     - 16,311 um² with macros, 56% of the core, 52,032 cells
   * - trial-route
     - 5155768 (exploratory script)
     - detailed route, fill, GDS, whole sign-off run
     - +24.6 (SS, extracted)
     - 0
     - −46 ps func, −287 ps shift (no hold repair)
     - 0
     - 0 DRC, 3 router markers
     - 57.4% of the core, 53,399 cells placed
   * - first-full-pass (snap1)
     - d7774ec flow with hold margin 10 ps
     - GDS, whole sign-off run
     - +61.6 (SS, extracted)
     - 0
     - −5.0 ps func FF, −234.5 ps shift SS
     - 0
     - 0 DRC, 0 router markers
     - 59.3% of the core, 57,955 cells placed
   * - signoff-1
     - 5b81847 (committed flow, make final, hold margin 20 ps)
     - GDS, whole sign-off run with --record, own scripts on the routed database
     - +38.0 (SS, extracted)
     - 0
     - +11.0 ps func FF; −239.4 ps shift SS (open)
     - 0
     - 0 DRC, 0 router markers
     - 60.2% of the core, 60,512 cells placed
   * - signoff-2
     - 046fc39 (clean checkout, make signoff)
     - GDS, ECO, whole sign-off run with --record (SIGNOFF PASS), own scripts, hand-off views
     - +24.3 (SS, extracted)
     - 0
     - +10.8 ps func FF; +28.4 ps shift SS
     - 0
     - 0 DRC, 0 router markers
     - 60.3% of the core, 60,881 cells placed
   * - closure-1
     - cbf9c55 (pin plan, scan chains by clock gate, hold margin 10 ps; its clock rule set nothing)
     - GDS, ECO; no sign-off run
     - +35.2 (SS, flow's extraction)
     - 0
     - +5.5 ps FF (flow's extraction)
     - 0
     - 0 router markers
     - 57.9% of the core, 55,226 cells placed
   * - closure-2
     - 942e77d (clean checkout, make signoff, clock rule at double spacing)
     - GDS, ECO, whole sign-off run with --record: SIGNOFF FAIL on slew at 6 pins
     - +7.6 (SS, extracted)
     - 0
     - +5.0 ps func FF
     - 0
     - 0 DRC, 0 router markers
     - 58.3% of the core, 55,227 cells placed
   * - signoff-3
     - 86a2221 (clean checkout, make signoff, same build as release 1.0)
     - GDS, ECO, whole sign-off run with --record (SIGNOFF PASS), --release (SIGNOFF PASS), own scripts, hand-off views checked at 250ebc6
     - +6.7 (SS, extracted)
     - 0
     - +5.0 ps func and shift FF
     - 0
     - 0 DRC, 0 router markers
     - 58.3% of the core, 55,236 cells placed
   * - signoff-4
     - 250ebc6 (clean checkout, make signoff, release 1.0)
     - GDS, ECO, whole sign-off run with --record (SIGNOFF PASS), --release (SIGNOFF PASS), own scripts, hand-off views and their failing copy
     - +6.7 (SS, extracted)
     - 0
     - +5.0 ps func and shift FF
     - 0
     - 0 DRC, 0 router markers
     - 58.3% of the core, 55,236 cells placed
   * - trial-1
     - 188233f (reset tree on the RTL of release 1.0, fitted clock estimate, repair_timing -recover_power after global route)
     - ECO stage, stopped at its first reading (runs/power_recovery.rst)
     - -5.0 at global route, -46.7 extracted
     - -17.5 at global route
     - +6.5 ps FF
     - 0
     - 0 router markers; 3,995 pins over the slew limit
     - not read
   * - trial-2
     - 95be975 with the global-route script of 02e6fcf (reset rule, reset tree, fitted clock estimate)
     - ECO, final (runs/clock_balance.rst, runs/reset_plan.rst)
     - +8.5 (SS, extracted)
     - 0
     - +6.7 ps FF
     - 0
     - 0 router markers
     - 54,577 cells, 8,271 um² of cells
   * - trial-3
     - ECO stage of f099fe8 on the routed block of trial-2
     - ECO (setup repair to 20 ps)
     - +21.5 (SS, extracted)
     - 0
     - +6.7 ps FF
     - 0
     - 0 router markers
     - 9 cells added or resized
   * - release run of eafdf4a
     - eafdf4a (clean checkout)
     - stopped in the ECO stage, since trial-2 had shown that its threshold recovery took back every swap; it had repeated trial-2 to that point
     - +8.4 before the ECO
     - 0
     - -3.1 ps FF before the ECO
     - 0
     - not run
     - not read
   * - signoff-5
     - 84299f0 (clean checkout, make signoff, six threads)
     - GDS, ECO, threshold recovery, whole sign-off run with --record (SIGNOFF PASS), --release (SIGNOFF PASS), own scripts, hand-off views (runs/signoff_5.rst)
     - +8.4 (SS, extracted)
     - 0
     - +6.7 ps func and shift FF
     - 0
     - 0 DRC, 0 router markers
     - 54,577 cells placed, 8,271 um² of cells
   * - signoff-6
     - f099fe8 (clean checkout, make signoff, six threads, release 1.1)
     - GDS, ECO with setup repair, threshold recovery, whole sign-off run with --record (SIGNOFF PASS), --release (SIGNOFF PASS), own scripts, hand-off views and their failing copy (runs/signoff_6.rst)
     - +21.7 (SS, extracted)
     - 0
     - +6.7 ps func and shift FF
     - 0
     - 0 DRC, 0 router markers
     - 54,577 cells placed, 8,271 um² of cells
   * - vt-timer
     - 65a480c, threshold recovery stage only, on release 1.1's ECO database
     - threshold recovery down to 10 ps above its margin (run record Threshold recovery and the timer)
     - +20.36 (SS, extracted)
     - 0
     - +6.72 ps FF
     - not run
     - not run
     - 3,621 cells swapped, none added
   * - cts trials 1 to 4 (record core_clk insertion delay)
     - b98ca43 with a trial CTS stage each, on the placed database of signoff-6
     - CTS, global route for trials 2 and 4, detailed route for trial 2 (extracted, before the ECO)
     - −12.9 (trial 2) and −13.5 (trial 4) at global route, against −2.7 for the stage of signoff-6 run again, and −2.3 extracted for trial 2 against +8.4
     - −32.9 and −44.5 at global route
     - +7.9 and +5.7 ps FF at global route, +6.8 ps FF extracted for trial 2
     - 0
     - 0 router markers for trial 2
     - not read
   * - trial-4
     - f37a669 with the threshold stage of 94677b7, in the working build, six threads
     - place with the floorplan and scan check and its failing copies, GDS, whole sign-off run without --record (every check passed but the record of release 1.1, as expected), floorplan and clock scripts (runs/floorplan_fixed.rst, runs/spares.rst); its tree stage first stopped on a dont_touch spare flop (RSZ-3009), fixed in f37a669
     - +20.2 (SS, extracted)
     - 0
     - +5.6 ps func and shift FF
     - 0
     - 0 DRC, 0 router markers
     - 56,488 cells at sign-off with 1,640 spares, 8,513.9 um² of cells
   * - signoff-7
     - c260a50 (clean checkout, make signoff RECORD=--record, six threads)
     - GDS, whole sign-off run with --record (SIGNOFF PASS), own scripts: the stall script failed on the revision ties, fixed in cb5063d (runs/signoff_7.rst)
     - +20.2 (SS, extracted)
     - 0
     - +5.6 ps func and shift FF
     - 0
     - 0 DRC, 0 router markers
     - 56,488 cells at sign-off with 1,640 spares, 8,513.9 um² of cells
   * - rehearsal-1
     - 898f532, metal-only ECO of revision 1 on a copy of release 1.2's final database (c260a50), four threads, not a release
     - ECO, GDS, extraction, sign-off run of every check but the four that run the bench (runs/metal_eco.rst)
     - +20.2 (SS, extracted)
     - 0
     - +5.6 ps func and shift FF
     - 0
     - 0 DRC, 0 router markers
     - 7 spares of cluster 73 and the tie spare_revision_0 used, no cell added or moved, 15 nets rerouted
   * - rehearsal-2
     - 9e1e557's check list, on the ECO database of rehearsal-1, four cores, not a release
     - sign-off run of every check but the bench checks, power, ir, goals and record: SIGNOFF PARTIAL, 22 passed, none failed (runs/metal_eco.rst)
     - +20.2 (SS, extracted)
     - 0
     - +5.6 ps func and shift FF
     - 0
     - 0 DRC, 0 router markers
     - no cell added, removed, resized or moved, 15 nets rerouted
   * - signoff-8
     - 0ba2f28 (clean checkout, make signoff RECORD=--record, six threads, release 1.2)
     - GDS, whole sign-off run with --record (SIGNOFF PASS, record equal to the committed one), own scripts, --release (SIGNOFF PASS, record 19 of 19), hand-off views and their failing copy (runs/signoff_8.rst)
     - +20.2 (SS, extracted)
     - 0
     - +5.6 ps func and shift FF
     - 0
     - 0 DRC, 0 router markers
     - 56,488 cells at sign-off with 1,640 spares, 8,513.9 um² of cells
   * - rev1-dev
     - 5320b18's edit list and RTL patch, on a copy of signoff-8's final database, ECO stage at four threads, not a release
     - revision 1 in metal, whole sign-off run of eco/sru_rev1.toml: 30 passed, record failed for want of a row (runs/rev1.rst)
     - +20.2 (SS, extracted)
     - 0
     - +5.6 ps func and shift FF
     - 0
     - 0 DRC, 0 router markers
     - no cell added, removed, resized or moved, 27 nets rerouted, 11 spares and one revision tie used
   * - signoff-9
     - 9a942a3 (clean checkout, make signoff RECORD=--record, six threads, release 1.3)
     - release 1.2 rebuilt to the same database, revision 1 by the ECO stage, both signed off (SIGNOFF PASS, 28 and 30 passed), own scripts on both, --release on both, hand-off views of both (runs/signoff_9.rst)
     - +20.2 (SS, extracted), both revisions
     - 0
     - +5.6 ps func and shift FF, both revisions
     - 0
     - 0 DRC, 0 router markers
     - 56,488 cells at sign-off in both; revision 1: no cell added, removed, resized or moved, 27 nets rerouted
   * - trial-1g1-1
     - 81fa24f (revision 1 folded in, 909 ps)
     - global route (runs/trial_1g1.rst)
     - +3.2 placed, -3.4 after the tree, -9.0 at global route (909 ps)
     - -80.4 at global route
     - +8.2 ps FF at global route
     - 0
     - not run
     - 54,095 cells placed
   * - trial-1g1-2
     - 11cf387 (operands selected one cycle ahead, port branch of the reset tree)
     - detailed placement (runs/trial_1g1.rst)
     - -22.4 placed (909 ps)
     - -100.4
     - not run
     - not run
     - not run
     - 53,087 cells placed
   * - trial-1g1-3
     - cf1ce27's placement stage on trial-1g1-2's stitched database
     - detailed placement (runs/trial_1g1.rst)
     - +33.9 placed (909 ps)
     - 0
     - not run
     - not run
     - not run
     - 53,102 cells placed
   * - signoff-10
     - cf1ce27 (clean checkout, make signoff RECORD=--record, six threads, release 2.0's first full pass)
     - GDS; sign-off stopped when the next run emptied its folder (runs/signoff_10.rst)
     - +40.7 before the ECO stage, +20.0 at the end (909 ps, SS, flow's extraction)
     - 0
     - +5.6 ps FF (flow's extraction)
     - 0
     - 0 router violations; DRC not run
     - 53,135 cells placed
   * - signoff-11
     - 97a55f6 (clean checkout, make signoff RECORD=--record, six threads, release 2.0)
     - GDS with signoff-10's SHA-256, SIGNOFF PASS at 1.0 GHz (sru, 29 passed) and 1.1 GHz (sru_1g1, 28 passed), own scripts, --release on both, hand-off views, ECO and port fails targets (runs/signoff_11.rst)
     - +111.0 at 1.0 GHz, +20.0 at 1.1 GHz (SS, extracted)
     - 0
     - +5.6 ps func and shift FF
     - 0
     - 0 DRC, 0 router violations
     - 55,873 cells at sign-off with 1,547 spares and 8 revision ties, 8,500.5 um² of cells
   * - in-valid-path
     - the final databases of signoff-11 (release 2.0) and signoff-9 (release 1.3), read again (runs/in_valid_path.rst)
     - analysis only, no stage run
     - in_* to registers at 909 ps, SS: +34.4 (release 2.0), +106.9 (release 1.3)
     - not read
     - not read
     - not read
     - not read
     - 39 nets with M2 or M4 wire in the strip above the SRAMs on release 2.0, 10 on release 1.3
   * - north-strip-trial
     - release 2.0's tree database of signoff-11, global route with and without M2 to M4 obstructed above the SRAMs (runs/in_valid_path.rst)
     - global route, no repair, nothing written back
     - -21.4 in both; in_* to registers +4.1 as built, +43.4 obstructed (909 ps, estimate)
     - -54.2 as built, -53.3 obstructed
     - not read
     - 0 in both
     - not run
     - wirelength 408,424 um as built, 407,954 um obstructed
   * - signoff-12
     - 42ce7f1 to GDS, then a0e3f6b (clean checkout, make signoff RECORD=--record, six threads, release 2.1)
     - GDS, sign-off of 24e4459 failed crossings in shift mode (8 of 9), then SIGNOFF PASS at 1.0 GHz (sru, 29 passed) and 1.1 GHz (sru_1g1, 28 passed) at a0e3f6b, own scripts, --release on both, hand-off views, ECO and port fails targets (runs/signoff_12.rst)
     - +29.2 before the ECO stage (909 ps, flow's extraction); +111.5 at 1.0 GHz, +20.5 at 1.1 GHz (SS, extracted)
     - 0
     - +5.2 ps func and shift FF
     - 0
     - 0 DRC, 0 router violations
     - 56,129 cells at sign-off with 1,581 spares and 8 revision ties, 8,440.9 um² of cells
