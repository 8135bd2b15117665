Fixed floorplan of release 1.2
==============================

Up to release 1.1 the floorplan stage searched the row count for 54% utilization of the synthesized netlist and scaled the macro zones with the core width. Release 1.1's smaller netlist (51,789 cells after synthesis) therefore got a core five rows shorter than release 1.0's, 209.52 by 136.89 um with a south margin of 3.51 um. The die stayed 213.84 by 142.56 um only because the north edge is snapped to the M4 track grid of the macro pins, and the macros and pins stayed where they were because the core width did not change.

Release 1.2 takes release 1.0's core back and writes every number into the settings (flow/config.tcl, section floorplan): die_area, core_area, row_height and macro_places, with the table in doc/spec.rst, section Floorplan, clock and power. The pin plan is still computed from its rules in flow/floorplan.tcl, and its result is committed as flow/pin_plan.tsv (384 signal ports), which `make pin-plan` rewrites after a deliberate change. The floorplan check (flow/check_floorplan.py) compares the die, the core, every row level, each macro's corner and orientation and every signal pin with those numbers, on the placed database in CI and on the final database in `make signoff`.

Release 1.2's floorplan stage, run signoff-7::

   floorplan: cells 7064.2 um2, macros 8426.9 um2
   floorplan: die 213.84 x 142.56 um, core 209.52 x 138.24 um, 512 rows
   floorplan: utilization 53.5%

The six macro lines match release 1.0's log (u_ibuf0.u_ram R0 at 25.542 56.400 to u_obuf1.u_ram MY at 174.184 56.400), and the floorplan check finds every signal pin of the final database where flow/pin_plan.tsv puts it (``PASS 384 signal ports as in flow/pin_plan.tsv (0 differ)``).

Utilization by stage, cells and macros over the core, from the release build of run signoff-7 (runs/spares.rst has the cell areas): 53.5% at the floorplan, 56.5% after placement with the spares, 58.3% after the clock tree, 58.5% after global routing and at sign-off.

The check fails on a moved core
-------------------------------

`make check-fails` now spoils two copies of the placed database. The first moves and flips u_cbank0 and moves in_data[5]. The second (flow/spoil_core.tcl) moves the core and every row one row north, with the macros left where they are. On the placed database of the release build the check rejected both::

   FAIL core [2.16, 2.43, 211.68, 140.67] um as fixed 2.16 2.16 211.68 140.4
   FAIL 512 row levels from 2.43 um on a 0.27 um pitch, 512 fixed from 2.16 um
   FAIL every row inside the fixed core (4 outside)
   FAIL u_ibuf0 flush with the north edge (0.270 um)
   ...
   FAIL no row inside a macro halo or a narrow gap (1 found)
   105 passed, 10 failed

and, for the first copy::

   FAIL u_cbank0 at 70.544 53.400 MY, fixed at 87.264 56.400 R0
   FAIL 384 signal ports as in flow/pin_plan.tsv (1 differ: in_data[5])
   FAIL every port at its planned position (1 moved: in_data[5])
   107 passed, 8 failed

The unspoiled placed and final databases pass all 115 items.

Not checked: the power grid is built from its own settings relative to the core (strap pitches and offsets in flow/config.tcl), so it follows the fixed core, but the check does not compare the straps with a committed table. The sign-off command's grid check and the locked die-area goal judge it instead.
