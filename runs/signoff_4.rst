Release run
===========

Run signoff-4 is the release run of release 1.0. Commit 250ebc6, which differs from the commit of run signoff-3 only in the hand-off check, was cloned into an empty folder with the locked limits beside it and an empty build folder. ``make signoff RECORD=--record THREADS=8`` rebuilt the block from synthesis to GDS and ran the sign-off command and the project's own scripts, ``signoff run signoff/sru.toml --release`` ran on the same build, and ``make handoff handoff-check-fails`` wrote and checked the hand-off views. Every step passed.

The build repeated run signoff-3 exactly. The ECO stage printed the same lines, the sign-off command recorded the same 17 figures in runs/signoff.csv, and the port paths script, the clock script and the stall script gave the same results. The figures of runs/signoff_3.rst and of the README are therefore this run's as well.

Tool lines::

  eco: after, setup 6.7 ps at the slow corner, hold 5.0 ps at the fast corner
  eco: after, 0 pins over the slew limit, 0 over the capacitance limit
  SIGNOFF PASS sru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS core_clk insertion delay 321.8 ps (limit 350.0)
  PASS core_clk skew 48.4 ps (limit 80.0)
  PASS SLVT share 11.6% of 55236 cells (at most 32%)
  own checks passed
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS sru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  handoff: sru.lef has all 384 signal pins at the positions of the pin plan
  handoff: every view written, pins match the 386 ports of sru
  handoff-check-fails: the LEF without out_ready and with in_data[0] moved was rejected

``make signoff`` took 89 minutes on eight threads, the release check 16 and the hand-off views 4.
