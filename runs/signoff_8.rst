Release run of release 1.2
==========================

Run signoff-8 is the release run of release 1.2. Commit 0ba2f28, which holds the record of run signoff-7 and the fixed stall script, was cloned into an empty folder with the locked limits and the locked bench beside it and an empty build folder. ``signoff lock`` passed, ``make signoff RECORD=--record THREADS=6`` rebuilt the block from synthesis to GDS and ran the sign-off command and the project's own scripts, ``signoff run signoff/sru.toml --release`` ran on the same build, and ``make handoff handoff-check-fails`` wrote and checked the hand-off views. Six threads were used, as in signoff-7, and the build repeated it: every stage printed the same lines, the final database has the same SHA-256 (98e876a6...), and the record that ``--record`` wrote equals the runs/signoff.csv that 0ba2f28 holds, so that commit passes its own ``make signoff`` as it is.

Tool lines::

  LOCK PASS
  spares: 1632 cells in 96 clusters, 205.8 um2
  stitch: core chains 514 to 515 flops, spread 0.2%
  cts: balance round 2, 0 delay buffers, points from 280.9 to 303.7 ps
  eco: after, setup 24.2 ps at the slow corner, hold 5.6 ps at the fast corner
  vt_recover: setup WNS 24.16 ps before, 20.20 ps after, hold WNS 5.60 ps before, 5.60 ps after
  SIGNOFF PASS sru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  16 passed, 0 failed
  fourstate: 4 passed, 0 failed
  stall: PASS, only allowed flops run during a stall
  PASS core_clk insertion delay 309.5 ps (limit 350.0)
  PASS core_clk skew 35.3 ps (limit 80.0)
  PASS SLVT share 1.5% of 56488 cells (at most 32%)
  115 passed, 0 failed
  own checks passed
  make signoff exit 0 after 6301 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS sru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  release exit 0 after 1347 s
  handoff: sru.lef has all 384 signal pins at the positions of the pin plan
  handoff: every view written, pins match the 386 ports of sru
  handoff-check-fails: the LEF without out_ready and with in_data[0] moved was rejected
  handoff exit 0 after 233 s

The figures are those of signoff-7 (runs/signoff_7.rst): setup +20.2 ps at SS, hold +5.6 ps at FF in both modes, 68.06 mW on the workload at TT (an estimate on the SRAMs' typical view), IR drop 2.50% on VDD and 1.55% on VSS, 56,488 cells at sign-off with 1,640 spares and revision ties, 8,513.9 um² of cells, 0 DRC markers outside the stock classes, a clean LVS, and the mutant draw at 29 of 30 with the same four survivors. The stall script found 636 flops not held, all of the allowed kinds.

``make signoff`` took 105 minutes on six threads (66 minutes of stages in signoff-7; this run shared the cores with the CI run and the rehearsal), the release check 22 and the hand-off views 4. The clean checkout's CI (``.ci/run``) passed on commit 0ba2f28 in 869 s and on 301e710, the last commit before this line, in 857 s.
