First full pass of release 2.0
==============================

Run signoff-10 is the first run of release 2.0's flow to GDS: ``make signoff RECORD=--record THREADS=6`` in a clean clone of commit cf1ce27 with the locked limits and the locked bench beside it and an empty build folder, the block built at the 1.1 GHz grade's period of 909 ps. It gave the final database whose SHA-256 eco/start.sha256 holds (cc9ed1bb...). Its sign-off runs did not finish: they were stopped about ten minutes in, when the release script of the next run emptied the same build and clone folders, and no sign-off figure of this run exists. The next run, signoff-11, rebuilt the block from commit 97a55f6, whose stage inputs are those of cf1ce27.

Tool lines::

  LOCK PASS
  wns_ps 43.2
  tns_ps 0.0
  cells 53135
  slvt_pct 5.7
  cts: balance round 0, 202 delay buffers, points from 270.3 to 313.9 ps
  cts: balance round 1, 32 delay buffers, points from 288.8 to 313.9 ps
  cts: balance round 2, 1 delay buffers, points from 289.4 to 313.9 ps
  setup_wns_ps 2.7
  hold_wns_ps 8.8
  Total          3668906        563642           15.36%             0 /  0 /  0
  setup_wns_ps 7.1
  hold_wns_ps 7.8
  router_violations 0
  eco: before, setup 40.7 ps at the slow corner, hold 4.0 ps at the fast corner
  eco: 7 cells added or resized for slew and capacitance
  eco: after setup repair, setup 40.7 ps at the slow corner, hold 4.0 ps at the fast corner
  eco: round 0, 3 endpoints under 5.0 ps
  eco: 3 hold buffers
  eco: 32 nets routed again
  vt_recover: 785 SLVT to LVT, 2289 LVT to RVT, 1553 SLVT to RVT
  vt_recover: setup WNS 31.91 ps before, 20.01 ps after, hold WNS 5.56 ps before, 5.56 ps after
  setup_wns_ps 20.0
  hold_wns_ps 5.6

The metrics lines are those of placement, the tree, global routing and the final stage in turn, at SS for setup and FF for hold, on the placement estimate, the global-route estimate and the flow's extraction. The extracted setup slack before the ECO stage's repair, +40.7 ps at 909 ps, meets the condition for RTL freeze of the plan (at least 0 before the ECO stage), so the RTL of cf1ce27 is release 2.0's. It is 33.6 ps above the global-route estimate, so global routing's estimate was pessimistic here, while release 1.2 lost 3.1 ps between the two. The ECO stage found nothing under its 20 ps setup margin and added three hold buffers. Threshold recovery then spent the slack above the margin, 6,627 cells in all.

Stage times at six threads, 4,170 s to GDS::

  synth 98 s, floorplan 25 s, pdn 36 s, gpl 259 s, place 85 s, cts 166 s, grt 140 s,
  route 1864 s, eco 1096 s, vt 108 s, final 157 s, gds 10 s

A byte-identical copy of the stages up to global routing came out of an unplanned rebuild of another build folder with the same sources at six threads, with the same metrics lines, so the stages repeat at a fixed thread count.
