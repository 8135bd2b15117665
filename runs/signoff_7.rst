Release run of the release 1.2 sources
======================================

Run signoff-7 is the first run of release 1.2's sources. Commit c260a50 was cloned into an empty folder with the locked limits and the locked bench beside it and an empty build folder. ``signoff lock`` passed, and ``make signoff RECORD=--record THREADS=6`` rebuilt the block from synthesis to GDS (66 minutes of stages, 21 of sign-off) and ran the sign-off command and the project's own scripts. The sign-off command gave SIGNOFF PASS and wrote runs/signoff.csv. Of the project's scripts, the stall script failed, so ``make signoff`` failed::

  LOCK PASS
  eco: before, setup -6.2 ps at the slow corner, hold 1.8 ps at the fast corner
  eco: after setup repair, setup 27.6 ps at the slow corner, hold 1.8 ps at the fast corner
  eco: 4 hold buffers
  eco: after, setup 24.2 ps at the slow corner, hold 5.6 ps at the fast corner
  vt_recover: band 30 ps, 22 of 792 cells kept after 2 undo rounds, setup WNS 20.20 ps, hold WNS 5.60 ps, 36 s
  vt_recover: 663 SLVT to LVT, 2515 LVT to RVT, 1167 SLVT to RVT
  vt_recover: setup WNS 24.16 ps before, 20.20 ps after, hold WNS 5.60 ps before, 5.60 ps after
  SIGNOFF PASS sru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  16 passed, 0 failed
  fourstate: 4 passed, 0 failed
  stall: FAIL, yosys failed (exit 1), log in /tmp/rel12/main/build/checks/stall/rtl.out
  PASS core_clk insertion delay 309.5 ps (limit 350.0)
  PASS core_clk skew 35.3 ps (limit 80.0)
  PASS SLVT share 1.5% of 56488 cells (at most 32%)
  115 passed, 0 failed
  own checks failed: stall-check
  make signoff exit 2 after 5677 s

The stall script reads the RTL with Yosys to name the register of every netlist flop, and that read knew only the clock gates and the SRAM, so the four tie cells of the revision field stopped it (``rtl/sru_revision.sv:7:3: error: unknown module 'TIELOx1_ASAP7_75t_R'``). The unit benches, the four-state run and the sign-off command's own elaboration all found the cells, which is why no earlier run showed it: the trial build of these sources never ran the stall script. The script now reads the kit's Liberty as boxes for the RTL too. On the same netlist it then passed with 7,621 flops, 6,985 held and 636 not held, all of the allowed kinds, as in release 1.1, and it still rejects the netlist with a cut reducer gate (``make stall-check-fails``). The fix changes no input of any stage, so the build stays that of c260a50.

Sign-off figures: setup +20.2 ps at SS and hold +5.6 ps at FF in both modes (+20.3 ps at SS), 68.06 mW on the workload at TT (an estimate on the SRAMs' typical view), IR drop 2.50% on VDD and 1.55% on VSS, 56,488 cells at sign-off of which 1,640 are spares and revision ties, 8,513.9 um² of cell area, 0 DRC markers outside the stock classes and a clean LVS. The mutant draw caught 29 of 30, with the same four survivors (doc/verification.rst). The scan shift simulation passed all 16 chains (15 of 514 to 515 flops and 91 on apb_clk), the four-state run 4 of 4 and the floorplan check 115 items. The port paths script on the final database read, at SS, in_* to registers +208.4 ps, in_ready +152.2 ps, out_ready +210.1 ps, out_* +53.6 ps, APB inputs +1,626.7 ps and outputs +2,070.8 ps, and at FF +19.0, +78.8, +44.0, +50.0, +6.1 and +48.8 ps.

The comparison with release 1.1 and the causes of the figures that got worse are in the README. The spares are recorded in runs/spares.rst and the floorplan in runs/floorplan_fixed.rst.

Not run: ``signoff run --release`` was started on this build after ``make signoff`` and stopped after three minutes, before its verdict, together with the hand-off step after it, to free the cores for the release run of the commit with the fixed stall script (run signoff-8), which repeats every step from a clean checkout.
