Release run of release 1.1
==========================

Run signoff-6 is the release run of release 1.1. Commit f099fe8 was cloned into an empty folder with the locked limits and the locked bench beside it and an empty build folder. ``signoff lock`` passed, ``make signoff RECORD=--record THREADS=6`` rebuilt the block from synthesis to GDS and ran the sign-off command and the project's own scripts, ``signoff run signoff/sru.toml --release`` ran on the same build, and ``make handoff handoff-check-fails`` wrote and checked the hand-off views. Every step passed. Six threads were used, as in the trials, so that the build repeats them: up to the ECO stage it gave the lines of trial-2 and signoff-5, and its ECO stage the lines of trial-3.

Tool lines::

  LOCK PASS
  eco: before, setup 8.4 ps at the slow corner, hold -3.1 ps at the fast corner
  eco: after setup repair, setup 21.5 ps at the slow corner, hold -3.1 ps at the fast corner
  eco: after, setup 21.5 ps at the slow corner, hold 6.7 ps at the fast corner
  eco: after, 0 pins over the slew limit, 0 over the capacitance limit
  vt_recover: 637 SLVT to LVT, 2019 LVT to RVT, 370 SLVT to RVT
  vt_recover: setup WNS 21.54 ps before, 21.66 ps after, hold WNS 6.72 ps before, 6.72 ps after
  SIGNOFF PASS sru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  16 passed, 0 failed
  fourstate: 4 passed, 0 failed
  stall: PASS, only allowed flops run during a stall
  PASS core_clk insertion delay 340.9 ps (limit 350.0)
  PASS core_clk skew 42.7 ps (limit 80.0)
  PASS SLVT share 2.2% of 54577 cells (at most 32%)
  own checks passed
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS sru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  handoff: sru.lef has all 384 signal pins at the positions of the pin plan
  handoff: every view written, pins match the 386 ports of sru
  handoff-check-fails: the LEF without out_ready and with in_data[0] moved was rejected

Sign-off read setup at +21.7 ps at SS and hold at +6.7 ps at FF in both modes, 67.51 mW on the workload at TT (an estimate on the SRAMs' typical view), IR drop of 1.67% on VDD and 1.53% on VSS, 54,577 placed cells with 8,271.0 um² of cell area, 0 DRC markers outside the stock classes and a clean LVS. The mutant draw caught 29 of 30, with the four survivors of release 1.0 (doc/verification.rst). The comparison with release 1.0 is in the README and in runs/reset_plan.rst, runs/clock_balance.rst and runs/power_recovery.rst.

``make signoff`` took 94 minutes on six threads, the release check 20 and the hand-off views 4. The clean checkout's CI (``.ci/run``) passed on commit f099fe8 in 856 s.
