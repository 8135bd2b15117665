Release candidate without the setup repair
==========================================

Run signoff-5 built commit 84299f0 from a clean checkout with the locked files beside it and an empty build folder, on six threads, in the same way as a release run. It has the reset rule, the reset tree, the fitted clock estimate and threshold recovery, but not the ECO stage's setup repair. Up to the ECO stage it repeated run trial-2 line for line, and it passed every check.

Tool lines::

  eco: before, setup 8.4 ps at the slow corner, hold -3.1 ps at the fast corner
  eco: after, setup 8.5 ps at the slow corner, hold 6.7 ps at the fast corner
  vt_recover: 792 SLVT to LVT, 1267 LVT to RVT, 0 SLVT to RVT
  vt_recover: setup WNS 8.47 ps before, 8.42 ps after, hold WNS 6.71 ps before, 6.71 ps after
  SIGNOFF PASS sru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS core_clk insertion delay 340.9 ps (limit 350.0)
  PASS core_clk skew 42.7 ps (limit 80.0)
  PASS SLVT share 2.6% of 54577 cells (at most 32%)
  own checks passed

Sign-off read setup at +8.4 ps and hold at +6.7 ps, 67.54 mW and 8,271.0 um² of cells. With the worst slack under the 20 ps margin, threshold recovery could take only cells whose paths do not reach an endpoint under it, and it kept 2,059 swaps. Trial-3 had meanwhile shown on trial-2's routed block that a setup repair in the ECO stage reaches +21.5 ps with six resized cells, so that repair went into commit f099fe8 and its release run, signoff-6, which is release 1.1. ``signoff run --release`` and the hand-off views also passed on this build, which was kept as the fallback.
