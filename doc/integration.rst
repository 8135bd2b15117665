Lautaret-SRU integration notes
==============================

The block sru is a flat hard macro in ASAP7 with six fakeram_256x128 SRAMs. It runs core_clk at 1.0 GHz, or at 1.1 GHz in the faster grade of releases 2.0 and 2.1, and apb_clk at 200 MHz and is placed 32 times in the cluster. Its function is given in the Lautaret-SRU specification, and what is seen at its ports and registers in the Lautaret-SRU interface manual.

Views
-----

``make handoff`` writes the views from the routed database and its GDS into the handoff folder of the build (build/sru/handoff by default) and then checks them. A view is written again only when the routed database, its script or the constraints change. The views are never committed.

.. list-table::
   :header-rows: 1

   * - file
     - view
     - written by
   * - sru.gds
     - layout, cell layouts merged
     - copy of the routed block's GDS
   * - sru.lef
     - abstract
     - write_abstract_lef -bloat_occupied_layers
   * - sru.v
     - netlist with the SRAM instances, without fill, decap and tap cells
     - write_verilog
   * - sru.spef
     - parasitics
     - OpenRCX with the kit's RC rules, one set for every corner
   * - sru_SS.lib, sru_TT.lib, sru_FF.lib
     - timing models of the cell sru in func mode, the same at both grades
     - write_timing_model, one session per corner
   * - sru_shift_SS.lib, sru_shift_TT.lib, sru_shift_FF.lib
     - timing models in shift mode, with the setup and hold of scan_en
     - write_timing_model, one session per corner
   * - func.sdc, func_1g1.sdc, shift.sdc
     - constraints of each mode, func at 1.0 GHz and at 1.1 GHz (core_clk 909 ps), shift at both grades
     - write_sdc on the routed design, with parasitics at all three corners, one session per file

.. list-table::
   :header-rows: 1

   * - corner
     - voltage
     - temperature
   * - SS
     - 0.63 V
     - 100 C
   * - TT
     - 0.70 V
     - 25 C
   * - FF
     - 0.77 V
     - 0 C

The last step of ``make handoff`` fails when a view is missing or empty, when the LEF or a Liberty view lacks the cell sru or differs by name from the 386 ports of the routed block (384 signal ports, VDD and VSS), when the LEF's outline or a LEF pin is not where the floorplan placed it, when an SDC leaves out a signal port, or when a shift model has no setup_rising or no hold_rising arc on scan_en. ``make handoff-check-fails`` runs the same check on a copy of the views whose LEF has lost the pin out_ready, has in_data[0] moved and is one row lower, and whose sru_shift_SS.lib has lost the setup arcs of scan_en, and passes only when the check rejects all four.

Outline and pins
----------------

The block is 213.84 by 142.56 um (the LEF's SIZE), with its core 2.16 um inside the die on every side, as in release 1.0 and from release 1.2 on. Releases 2.0 and 2.1 keep release 1.2's outline and pin plan, so the placements at the top level take either grade and any earlier release unchanged. The specification derives the outline in section Floorplan, clock and power. The views describe the block in orientation R0. A mirrored instance has its west and east pins on the opposite edges, and core_clk at the southeast corner.

Every port is fixed at the floorplan and keeps its position in every build. The specification derives the plan in section Pins. Positions are pin centres in um from the die's southwest corner, y along the west and east edges and x along the south edge. Signal pins are 0.024 um wide and reach 0.084 um into the die. core_clk is 0.024 by 0.5 um.

.. list-table::
   :header-rows: 1

   * - edge
     - ports, in order
     - first position
     - pitch
     - layer
   * - west
     - in_data[0] to in_data[127]
     - y = 95.628
     - 0.288
     - M4
   * - west
     - in_valid, in_last, in_ready
     - y = 132.780
     - 0.288
     - M4
   * - east
     - out_data[0] to out_data[127]
     - y = 56.460
     - 0.288
     - M4
   * - east
     - out_valid, out_last, out_ready
     - y = 93.612
     - 0.288
     - M4
   * - south
     - core_clk
     - x = 5.148
     -
     - M5
   * - south
     - scan_in[k] and scan_out[k], k = 0 to 14, as in the table below
     -
     -
     - M5
   * - south
     - scan_in[15], core_rst_n, scan_en, apb_clk, apb_rst_n, apb_psel, apb_penable, apb_pwrite, apb_paddr[0] to [11], apb_pstrb[0] to [3], apb_pwdata[0] to [31], apb_prdata[0] to [31], apb_pready, apb_pslverr, scan_out[15]
     - x = 74.892
     - 0.576, stepping over the scan pins of chains 5 to 9; the last pin is at x = 131.916
     - M5

.. list-table::
   :header-rows: 1

   * - chain
     - scan_in x
     - scan_out x
   * - 0
     - 6.348
     - 12.684
   * - 1
     - 19.596
     - 26.508
   * - 2
     - 33.420
     - 40.332
   * - 3
     - 47.820
     - 54.732
   * - 4
     - 61.644
     - 68.556
   * - 5
     - 75.468
     - 82.380
   * - 6
     - 89.292
     - 96.204
   * - 7
     - 103.692
     - 110.604
   * - 8
     - 117.516
     - 124.428
   * - 9
     - 131.340
     - 138.252
   * - 10
     - 145.164
     - 152.076
   * - 11
     - 159.564
     - 166.476
   * - 12
     - 173.388
     - 180.300
   * - 13
     - 187.212
     - 194.124
   * - 14
     - 201.036
     - 207.948

The north edge has no pins, since the SRAMs stand against it. The floorplan check (``make check``, in CI) fails when a port of the placed or routed block is not where the floorplan put it, or when the plan itself breaks the rules above.

Power
-----

VDD and VSS are pins on M9, ten vertical straps each, 1.6 um wide, from y = 2.151 to 140.409 um. The first VSS strap starts at x = 4.36 um and the first VDD strap at x = 6.36 um, and each net repeats every 21.6 um. Inside, the grid has M1 and M2 rails, M5 and M6 straps, M7 straps between M6 and M8, and the M8 and M9 straps, as the specification gives in section Floorplan, clock and power.

The top grid must connect all twenty straps. The abstract obstructs M1 to M9 over the whole block, so the top can reach the pins only from the Pad layer through V9, for example with Pad straps across the block and add_pdn_connect between M9 and Pad in a macro grid of sru. No top level has been built with this connection yet. The kit gives M8 and M9 no resistance, so an IR analysis at the top needs set_layer_rc on both, as the block's flow does (resistance 8.4e-3 on M8 and 8.9e-3 on M9).

The block's own static IR drop in release 2.1 (run signoff-12) is 1.90% on VDD and 1.74% on VSS at 1.0 GHz, and 2.08% and 1.91% at 1.1 GHz, with ideal supplies at the twenty M9 straps. These figures are estimates, because the SRAM power rests on the specification's 5 mW per SRAM, scaled to 5.5 mW at 1.1 GHz. The drop of the top grid up to the straps adds to it, so the top must keep its own share within the 3% of the specification less the block's.

Routing layers
--------------

Signals route on M2 to M7 inside the block and the clock tree on M4 to M7. M8 and M9 carry only the power grid. The abstract obstructs every layer from M1 to M9 across the full width, from the south edge up to y = 140.771 um, so top-level wires route around the block and only the Pad layer may cross it. The obstruction ends 1.79 um below the north edge, where the block has no shapes.

Clocks and modes
----------------

The two SDCs are the project's constraints of the two modes as read on the routed design.

.. list-table::
   :header-rows: 1

   * - mode
     - core_clk
     - apb_clk
     - between the clocks
     - scan_en
   * - func
     - 1000 ps
     - 5000 ps
     - asynchronous, each direction bounded to 1000 ps without clock latency, no hold check
     - 0
   * - shift
     - 10000 ps
     - 10000 ps
     - one group, driven in phase by the tester
     - 1

Both modes have 30 ps of setup and 8 ps of hold uncertainty, and derates of 5% early and late on cells and nets, with 10% on the SRAMs, which have a typical view only. The SDCs drive every input with a BUFx4_ASAP7_75t_R and core_clk with a BUFx8_ASAP7_75t_R.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay, max and min (ps)
     - output delay, max and min (ps)
     - load (fF)
   * - in_valid, in_last, in_data
     - core_clk
     - 400, 0
     -
     -
   * - in_ready
     - core_clk
     -
     - 400, 0
     - 3
   * - out_ready
     - core_clk
     - 500, 0
     -
     -
   * - out_valid, out_last, out_data
     - core_clk
     -
     - 500, 0
     - 10
   * - apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata, apb_pstrb
     - apb_clk
     - 2500, 0
     -
     -
   * - apb_prdata, apb_pready, apb_pslverr
     - apb_clk
     -
     - 2500, 0
     - 5
   * - scan_en, scan_in
     - apb_clk
     - 2500, 0
     -
     -
   * - scan_out
     - apb_clk
     -
     - 2500, 0
     - 5
   * - core_rst_n
     - core_clk
     - 0
     -
     -
   * - apb_rst_n
     - apb_clk
     - 0
     -
     -

The budgets count from the mean clock arrival at the block's registers. In the written SDCs that reference is a register clock pin named by -reference_pin, the one nearest the mean at all three corners, and its name changes between builds. In func the scan_in paths to core_clk registers are bounded to the 2500 ps budget plus one period (3500 ps at 1.0 GHz, 3409 ps at 1.1 GHz), because they reach only scan inputs of flops. The budgets are the same at both grades, so the top must give the 1.1 GHz grade the same external delays in 909 ps. func.sdc and func_1g1.sdc differ only in the core_clk period and the bounds that follow it.

Timing models
-------------

Each Liberty view is written in an OpenROAD session with only its own corner loaded. With several corners loaded, the fast view takes the slow corner's clock-to-output and hides hold misses at the top. The session reads sru.spef and the constraints of its mode with propagated clocks. In the func views scan_en is held at 0 and has no arcs. The shift views time scan_en as an ordinary input, so they carry its setup and hold against core_clk and apb_clk at the shift period, which the top uses to time scan_en into the 32 placements.

The views contain no driving cell. write_timing_model counts an input's driving cell into every arc from it, the clock port's too, while the top drives the pins with its own cells. set_drive 0 after the SDC does not remove a driving cell in the installed OpenROAD, so the script reads the SDC with set_driving_cell turned off. At SS the driving cells had made the clock tree and clock-to-output arcs of this block 12 to 24 ps longer, and moved its setup and hold constraints by up to 30 ps.

The views contain no derate either. write_timing_model gave the same view with and without the SDC's derates, so the top's own derates apply to the sru arcs. The SRAMs have a typical view only, used at every corner, so arcs through an SRAM are estimates at SS and FF. VDD and VSS appear in the views as input pins without arcs.

Clock insertion delay
---------------------

core_clk enters at the south edge 5.1 um from the southwest corner, where the cluster's tree taps in. In the release run of release 2.1 (runs/signoff_12.rst) the project's clock script read an insertion delay of 337.9 ps at the slow corner to the latest register or SRAM clock pin, against the specification's limit of 350 ps, and a skew of 41.2 ps over every core_clk sink, against 80 ps. The tree is the same at both grades. The apb_clk tree is delayed at its root to about the same mean arrival, so that the two trees meet in shift mode, where the tester drives both clocks in phase.

The top need not enter these figures for balancing. Each Liberty view carries the block's own latency as min_clock_tree_path and max_clock_tree_path arcs on core_clk and apb_clk, which a top-level timer adds to the arrival at the pin. Without driving cell and derates they read lower than the clock script's figures, and they change with every build, so the views of the release build are the ones to use.

Scan
----

The block has 16 scan chains, described in section Test of the specification, with scan_in and scan_out on the south edge. scan_en must be held at 0 in functional operation, and func.sdc holds it there by case analysis. In shift the tester drives core_clk and apb_clk in phase at 100 MHz, as shift.sdc constrains them, and shift.sdc times scan_en with the 2.5 ns input budget of the south edge into every SE pin, clock gate and scan output gate, so it also covers the changes of scan_en between shift and capture at that rate.

Resets
------

core_rst_n and apb_rst_n are active low and asynchronous at the pins. Each is synchronized by two flops of its own domain, so the top can assert and release it at any time, but it must stay low for the minimum length given in section Resets of the interface manual, with both clocks running. The SDCs bound each reset pin to its first synchronizer stage at 1000 ps, without a hold check. What a reset of one domain alone does is specified in section Clocks and resets of the specification.

Metal-only changes
------------------

The base layers carry spare cells and the ID revision field, described in section Floorplan, clock and power of the specification, so that a late fix can be made in the metal and via masks alone. Such a fix is made on the released routed database by ``make metal-eco ECO_EDITS=eco/NAME.edits``, which applies an edit list to a copy of build/sru/6_final.odb and writes the new database, DEF, netlist, GDS and SPEF into build/eco/sru. The release's RTL, scripts, bench and build stay as they are, so that make still rebuilds its database.

The edit list is a text file with one edit a line. Text after # is a comment.

.. list-table::
   :header-rows: 1

   * - line
     - edit
   * - net NAME
     - creates an empty net
   * - disconnect INST PIN
     - takes a signal pin off its net
   * - connect INST PIN NET
     - puts a free signal pin on a net, which may be one created above

The whole list is checked against the database before anything changes. Each instance, pin and net must exist, a pin must be free before it is connected, and supply pins and nets are refused, since constants come from tie cells. Any other word, such as move, add, remove or resize, is refused, because it would change the base layers. After the edits every touched net must have at most one driver, and a net with loads must have one. The stage then compares each cell's master, place, orientation and status with the start and stops without writing anything if one differs. ``make metal-eco-refuses`` runs the lists in eco/refused (a move, an added cell, a second driver and a connection to a pin in use) and fails unless each is refused with the message given in its first line and no database is written.

The start database
~~~~~~~~~~~~~~~~~~

An edit list names cells and nets by the names that the flow generated (_57910_, net4347), which mean the same thing only in the database that they were read from. eco/start.sha256 holds the SHA-256 of the released final database, and make compares the rebuilt database with it before the ECO stage and stops on any difference, before anything is copied. ``make signoff`` runs the same comparison after the sign-off runs. The release's stages therefore run at six threads whatever THREADS says, since the detailed router's result follows the thread count, and the ECO stage runs at a fixed four. ``make metal-eco-start-fails`` moves one logic cell of a copy of the database by three sites and fails unless the check stops on it.

From fix to edit list
~~~~~~~~~~~~~~~~~~~~~

The RTL change of a metal revision is kept as a patch in eco/, applied by make to a copy of rtl/ with a design file of its own, and the copy is synthesized by flow/synth.tcl. A bench change is a second patch, applied to a copy of tb/. The cone of each changed register is written in the gates of a spare cluster from nets of the routed database. Registers are SDFH cells with QN only, so a register's value is on its QN net inverted, and that net also feeds the next flop's SI, which must stay on it. Every spare input is tied to its cluster's net spare_<k>_low and is disconnected before use. A spare flop's QN already drives the next flop's SI, so its value is taken from that net as an added load. A revision bit is changed by moving the loads of u_apb_regs.u_revision.u_bit_<k>'s net to its partner's net, spare_revision_<k>_high for a tie-low bit and spare_revision_<k>_low for bit 0, which is a tie-high in releases 2.0 and 2.1.

Spares are taken from the cluster nearest to the logic that the fix changes, by the Manhattan distance of the cluster's centre (the mean of its cells' placed centres). flow/nearest_spares.tcl lists the clusters by distance from the centre of the named ports, pins (INST/PIN) and nets, a net counting with all of its pins::

  SPARE_ODB=build/sru/6_final.odb SPARE_TSV=build/sru/spares.tsv \
    SPARE_FROM='select_valid$_SDFFE_PN0P_/QN in_valid' openroad -exit -no_init flow/nearest_spares.tcl

Every placed cell lies within 25 um of a cluster. A fix that needs more cells of a kind than the nearest cluster holds takes them from the next cluster in the list. ``make metal-eco-estimate ECO_EDITS=...`` applies the list to the start database in memory and reports the setup slack at SS and the hold slack at FF of every register input that the list connects, on wires estimated from the placement, so that hold buffers can be planned into the list. Hold is repaired with spare buffers only.

Revision 1 of release 1.3, the first functional metal change, was made this way on release 1.2's database. Its patches, edit list, start hash and sign-off configuration name release 1.2's database, so they are kept at commit 4f708f5, from which release 1.3 still builds, and runs/rev1.rst gives its gates, nets and figures. Releases 2.0 and 2.1 have its function in the RTL.

Routing and views
~~~~~~~~~~~~~~~~~

dont_touch is lifted only on the cells and nets that the edits reach and is set again before routing. The fill stays in place, since it has no signal pins and taking it out would change the base layers. The touched nets lose their wires and are routed again by incremental global routing and the detailed router with the settings of flow/drt.tcl. The detailed router passes over the whole block but wires only the nets that changed and a few neighbours. The GDS is streamed from the DEF with a layout tech file whose LEF paths count from the DEF's folder, since KLayout otherwise drops the vias with only a warning. Extraction runs in a session of its own, because it drops the router's patches from the database in memory. flow/metal_eco.tcl writes the views as flow/final.tcl does, so that the release's final stage is not touched by a revision.

Checks
~~~~~~

Each metal revision has its own sign-off configuration in eco/ with the locked limits, the patched copy's design file and synthesized netlist, the ECO's database and GDS, the modes, macros, scan, crossings and allowances of the release, and a [frozen] table whose start is the copy of the released database, so that base layers, pins and outline must be unchanged. Its goals allow no added, removed, resized or moved cell, and a number of rerouted nets. The patched bench runs every check that the release's bench runs, a [[fault]] must show that the bench sees the change, and the project's own scripts run on the revision as on the release. Release 2.1 has no metal revision yet, so there is no such configuration, and the target that shows [frozen] failing on a moved cell comes back with the first one.

.. list-table::
   :header-rows: 1

   * - target
     - action
   * - metal-eco
     - checks the start database, applies ECO_EDITS to a copy of ECO_START/6_final.odb (build/sru) and writes the views into build/eco/sru
   * - metal-eco-estimate
     - reports the estimated slack of the register inputs that the list connects
   * - metal-eco-paths
     - reports the same register inputs on the routed ECO database with its extracted parasitics
   * - metal-eco-refuses
     - runs the stage on each list in eco/refused and fails unless every one is refused
   * - metal-eco-start-fails
     - moves one logic cell in a copy of the start database and fails unless the start check stops on it

The rehearsal of release 1.2, a different change made the same way, is recorded in runs/metal_eco.rst with the commit of its files.

Estimates
---------

The fakeram_256x128 has a typical-only view, and the flow and the sign-off command use it at every corner with a derate of 10%. Three kinds of figure rest on it and are estimates: the timing of every path that starts or ends at an SRAM pin, the block's power (68.26 mW on the workload at TT at 1.0 GHz and 74.67 mW at 1.1 GHz in run signoff-12), and the static IR drop above. Timing inside the standard-cell logic rests on the kit's Liberty at each corner and on extracted parasitics.

Not tried
---------

- No top level has been built with this block, so the connection of a top grid to the M9 straps, the top's share of IR drop and the abutment of the tensor unit on the west edge have not been tried.
- Flat timing of the block inside a top has not been run, only the block alone with its budgets.
- A mirrored placement has not been built or checked.
- The views have been read by the hand-off check, not by a top-level timer or router.
