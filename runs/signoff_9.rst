Release run of release 1.3
==========================

Run signoff-9 is the release run of release 1.3, whose block to hand off is revision 1. Commit 9a942a3 was cloned into an empty folder with the locked limits and the locked bench beside it and an empty build folder. ``signoff lock`` passed, and ``make signoff RECORD=--record THREADS=6`` rebuilt release 1.2's database from synthesis to GDS at six threads, signed it off with signoff/sru.toml and its scripts, checked it against eco/start.sha256, applied revision 1's edit list at four threads, and signed revision 1 off with eco/sru_rev1.toml and its scripts. ``signoff run --release`` then ran on both configurations on the same build, ``make handoff handoff-check-fails`` wrote and checked the views of both revisions, and the three ECO targets that must fail on bad input were run.

Release 1.2's database came out with the SHA-256 of signoff-7 and signoff-8 (98e876a6...), so the start check passed and every stage printed the lines of signoff-8. Revision 1's database has the SHA-256 of run rev1-dev (799d5be4...), whose figures runs/rev1.rst gives. The record that ``--record`` wrote equals the committed sru rows and adds the sru_rev1 rows, which the release commit holds.

Tool lines::

  LOCK PASS
  spares: 1632 cells in 96 clusters, 205.8 um2
  stitch: core chains 514 to 515 flops, spread 0.2%
  cts: balance round 2, 0 delay buffers, points from 280.9 to 303.7 ps
  eco: after, setup 24.2 ps at the slow corner, hold 5.6 ps at the fast corner
  vt_recover: setup WNS 24.16 ps before, 20.20 ps after, hold WNS 5.60 ps before, 5.60 ps after
  SIGNOFF PASS sru: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  metal_eco: 25 nets routed again
  metal_eco: 0 router violations
  SIGNOFF PASS sru_rev1: 30 passed; not applicable: antenna, rebuilt, levels, record
  own checks of revision 1 passed
  own checks passed
  signoff: sru and sru_rev1 signed off, every own check passed
  make signoff exit 0 after 8608 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS sru: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS sru_rev1: 31 passed; not applicable: antenna, rebuilt, levels
  release sru_rev1 exit 0 after 1543 s
  handoff: sru.lef outline 213.84 x 142.56 um, the die of 2_floorplan.odb
  handoff: sru.lef has all 384 signal pins at the positions of the pin plan
  handoff: every view written, pins match the 386 ports of sru
  handoff-check-fails: the LEF without out_ready, with in_data[0] moved and one row lower was rejected
  handoff exit 0 after 532 s
  metal-eco-start-fails: the moved database was stopped before the ECO stage
  metal-eco-frozen-fails: the moved cell was rejected
  metal-eco-refuses: every list was refused and no database was written

The handoff lines stand once for each revision: release 1.2's views are in build/sru/handoff and revision 1's in build/eco/sru/handoff, both checked against release 1.2's floorplan database. ``make metal-eco-start-fails`` stopped a copy of the rebuilt start database with one cell moved (SHA-256 750da54d... against 98e876a6...) before the ECO stage, ``make metal-eco-frozen-fails`` saw [frozen] fail on a copy of revision 1's database with the same cell moved, and ``make metal-eco-refuses`` saw the add, move, second-driver and busy-pin lists refused.

The project's scripts on release 1.2: scan shift 16 of 16 chains, four-state run 4 of 4 (369 probes), stall script 636 flops not held, clock script 309.5 ps and 35.3 ps, floorplan check 118 passed, SLVT 1.5%. On revision 1: scan shift 16 of 16 chains of the ECO's netlist, four-state run 4 of 4 (370 probes, the new flag among them), stall script 637 flops not held, all of the allowed kinds, clock script 309.5 ps and 35.3 ps on the ECO's extraction, floorplan check 118 passed with 11 spares used by the edit list off their tie and 1,525 unused on it.

``make signoff`` took 143 minutes on six threads: 83 minutes of release 1.2's stages (detailed routing 36 and the ECO stage 23), then release 1.2's sign-off (about 21 minutes) with revision 1's synthesis and ECO stage beside it (the ECO stage 1,699 s at four threads, 31 minutes with synthesis, GDS and extraction), then revision 1's sign-off (about 21 minutes) and its scripts (about 6). The two --release runs, side by side, took 26 minutes, the hand-off views of both revisions 9 minutes, and the three failing ECO targets 95 s. The clean checkout's CI (``.ci/run``) passed on commit 3052a21 in 914 s, sharing the cores with this run, and on the release commit 4f708f5 in 906 s.
