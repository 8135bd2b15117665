A pin plan that stays put
=========================

Up to run signoff-2 the ports were placed by place_pins with only an edge constraint, at the floorplan, after global placement and after stitching, so every build put them somewhere else along their edge. The floorplan stage now places every port once, from the plan in section Pins of the specification, and fixes it. No later stage calls place_pins. Global placement runs once, timing driven, with the pins fixed, in place of a first pass that only served to pull the pins next to their logic. Stitching picks each chain's first flop as the one nearest its scan_in pin and its last as the one nearest its scan_out pin.

Tool lines of the floorplan stage, runs closure-1 and signoff-3::

  floorplan: in_data from y 95.628 um at a 0.288 um pitch, controls to 133.356 um
  floorplan: out_data from y 56.460 um at a 0.288 um pitch, controls to 94.188 um
  floorplan: south band from x 75.000 to 131.916 um

The floorplan check (flow/check_floorplan.py, in CI through ``make check``) now also holds every port of the placed or routed database to the box and layer that the floorplan gave it, checks that each port is fixed, that in_data[i] and out_data[i] line up with wd_in[i] of u_ibuf0 and rd_out[i] of u_obuf1, that the stream controls follow their bus on its pitch, that every south pin is on an M5 slot of 0.576 um, that the south band is in its order, and that scan_in[k] and scan_out[k] lie under strip k. ``make check-fails`` moves in_data[5] by 2 um in a copy of the placed database, and the check rejects it::

  FAIL every port at its planned position (1 moved: in_data[5])
  check-fails: the spoiled database was rejected

Port paths
----------

flow/port_paths.tcl reads the routed database with its extracted SPEF and the func constraints, one corner per session, and reports the worst setup path at SS and the worst hold path at FF of each stream interface. Run signoff-2 is the build of that run, run closure-1 the first build with the pin plan, and run signoff-3 the release build, which has the clock rule as well.

.. list-table::
   :header-rows: 1

   * - paths
     - setup at SS, signoff-2
     - setup at SS, closure-1
     - setup at SS, signoff-3
     - hold at FF, signoff-2
     - hold at FF, closure-1
     - hold at FF, signoff-3
   * - in_valid, in_last, in_data to the first registers
     - +73.0 ps
     - +73.7 ps
     - +72.2 ps
     - +27.4 ps
     - +19.3 ps
     - +29.8 ps
   * - registers to in_ready
     - +255.1 ps
     - +298.7 ps
     - +253.4 ps
     - +70.7 ps
     - +83.8 ps
     - +75.0 ps
   * - out_ready to its register
     - +184.8 ps
     - +195.7 ps
     - +189.9 ps
     - +53.3 ps
     - +41.6 ps
     - +53.6 ps
   * - registers to out_valid, out_last, out_data
     - +22.3 ps
     - +150.0 ps
     - +126.8 ps
     - +43.4 ps
     - +47.3 ps
     - +45.5 ps

The worst input path is in_valid to tile_select, which stays at +72 to +74 ps. The worst output path, core_rst_n_sync to out_last, gained 104 to 128 ps, because out_valid and out_last now leave at y = 93.6 and 93.9 um beside the output bus, where the placer had put them at y = 80 and 120 um. In signoff-3 the APB inputs have +1,832.0 ps of setup and +8.9 ps of hold (apb_pwdata[12] to req_wdata[12]), and the APB outputs +2,036.1 ps and +49.7 ps.

.. image:: signoff_3_final.png

The picture shows the routed block of run signoff-3 with the pins drawn as ticks on the die edge: in_data and its controls high on the west edge, out_data and its controls in the middle of the east edge, the APB band under the constant banks and the scan pins of the 15 core chains spread along the south edge.
