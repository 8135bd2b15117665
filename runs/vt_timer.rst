Threshold recovery and the timer
================================

Threshold recovery was run on a copy of release 1.1's ECO database (5_eco.odb with its extracted 5_eco.spef, read at both corners), with OpenROAD 26Q2 on four threads. Bands closer to the margin than 100 ps were given to the script of b98ca43, whose worst slack came from sta::worst_slack_scene. The script prints each band by its limit, the margin plus the band, so the band 10 ps above the 20 ps margin appears as 30 ps.

Fault
-----

With bands {400 200 100 50 30 10}, and also with {100 50 30 10} and {50 30 10}, the last band was taken back at -409.96 ps, the slack stayed there after every swap had been undone, and the script then reported the ECO database itself at -409.96 ps. The lines after the stage are read in the same session::

  vt_recover: band 50 ps, 224 of 772 cells kept after 1 undo rounds, setup WNS 20.36 ps, hold WNS 6.72 ps, 62 s
  vt_recover: band 30 ps took setup to -409.96 ps and hold to 6.72 ps, taken back
  vt_recover: band 30 ps, 0 of 488 cells kept after 1 undo rounds, setup WNS -409.96 ps, hold WNS 6.72 ps, 70 s
  vt_recover: setup WNS -409.96 ps, hold WNS 6.72 ps or 0 new slew and capacitance violations are worse than allowed, every swap undone
  vt_recover: setup WNS 21.54 ps before, -409.96 ps after, hold WNS 6.72 ps before, 6.72 ps after
  worst_slack_vertex max: u_reducer.modulus_5[26]$_DFF_P_/SI, worst_slack max -409.96 ps, slack_max of the pin 825.63 ps
  after sta::find_timing -full_update: worst_slack max 21.54 ps

The band 45 ps above the margin, which showed the fault in the trial of the record Power and area recovery (section Recovery tried), passed on this database: it kept 831 of 1,382 cells with setup at +20.21 ps. Bands {30 10} and {10 10} did not show the fault, and neither did the 488-cell band replayed in a fresh session on the database before it, with the same reads of every pin slack, the endpoint paths and the slew report, and the same 477 cells undone. The fault therefore depends on the timer's history over the earlier bands. The smallest reproduction found is the stage of b98ca43 with its band list changed to {50 30 10}, followed in the same session by these queries, and it gives the same lines on one thread as on four::

  set pin [get_full_name [[sta::worst_slack_vertex max] pin]]
  puts "$pin [sta::worst_slack_cmd max] [get_property [get_pins $pin] slack_max]"
  sta::find_timing -full_update
  puts [sta::worst_slack_cmd max]

Cause
-----

The fault is in the timer's incremental state, not in the database. The database saved after the band, with its 11 kept cells, read +20.36 ps in a fresh session with the same parasitics. In the session itself, report_checks (full_clock_expanded, with slew, capacitance and fanout) and sta::find_timing_paths gave +20.36 ps before any full update, and only the worst-slack query was wrong. That query names the scan input above, whose own slack is 825.63 ps, and whose worst path arrives at 409.96 ps, from the QN pin of u_sk_correct.g_alpha[1].entry_negative$_DFF_P_ with no cell between. The -409.96 ps is the negative of that arrival, so the timer's record of the worst endpoint holds this pin with a required time of zero. sta::find_timing -full_update, which takes 2.7 s on this block, clears it.

Nothing in the database was suspect. Of the 3,621 cells swapped by the final run, none is a register, clock gate, tie cell or hold buffer, none has a pin on a CLOCK net, and none shares a net with a register clock pin.

Change
------

The script reads the worst slack from the worst path of each group (sta::find_timing_paths), the same search that its endpoint checks use, and it stops with an error when a corner has no path. It was seen to fail on a block read without constraints (no max path at the slow corner). The bands are a setting, vt_bands {400 200 100 50 30 10}. Cells marked dont_touch are left alone. With 20 cells of the first band marked, the earlier script stopped at its first swap with "[ERROR ODB-0368] Attempt to change master of dont_touch instance place3789", and the new one left all 20 at their threshold.

Results
-------

Slack is read in a fresh session on each database, with the ECO's parasitics. Leakage is report_power at TT with the tool's default activity, for the standard cells only. It is not the sign-off command's power, which rests on the bench's workload.

.. list-table::
   :header-rows: 1

   * - figure
     - ECO database
     - release 1.1 (bands to 100 ps)
     - this flow (bands to 10 ps)
   * - setup WNS at SS
     - +21.54 ps
     - +21.66 ps
     - +20.36 ps
   * - hold WNS at FF
     - +6.72 ps
     - +6.72 ps
     - +6.72 ps
   * - swaps kept
     - none
     - 3,026
     - 3,621
   * - SLVT to LVT, LVT to RVT, SLVT to RVT
     - none
     - 637, 2,019, 370
     - 567, 2,164, 890
   * - SLVT, LVT, RVT cells
     - 2,234, 12,027, 40,316
     - 1,227, 10,645, 42,705
     - 777, 10,430, 43,370
   * - standard cell leakage at TT
     - 59.24 uW
     - 48.22 uW
     - 42.98 uW
   * - band loop
     - none
     - 34.6 s on six threads
     - 82.5 s on four threads

Against release 1.1's stage the new bands cost 1.30 ps of setup slack, and the block stays above the 20 ps margin. The three new bands kept 880 of 1,220, 224 of 772 and 11 of 488 cells. The changed stage has not been through the final stage or the sign-off command.
