# Lautaret-SRU

Lautaret-SRU is the BFV scale-and-round unit of the FHE accelerator, placed 32 times in the cluster. Each tensor-product coefficient arrives in RNS over the ciphertext base Q and the auxiliary base Bsk, four residues per 128-bit beat, and leaves in Q scaled by t/Q, computed with the fast base conversion of BEHZ and a centered Shenoy-Kumaresan correction. Four multiply-accumulate lanes and a pipelined Montgomery reducer complete one coefficient every 48 cycles. The block is one flat ASAP7 macro at 1.0 GHz with about 54,850 placed cells and 1,640 spare cells, and six fakeram_256x128 SRAMs (input buffers, constant banks and output buffers), configured over APB. The block to hand off is revision 1 of release 1.3, a metal-only change of release 1.2 that adds the register bit ERROR.NO_SELECTION.

![routed layout of revision 1, cells coloured by the unit that they serve, spare cells in black, SRAMs named, pins marked on the die edge](runs/rev1_final.png)

The picture shows the routed block of revision 1 from run rev1-dev, whose final database is that of the release run signoff-9 of release 1.3 (SHA-256 799d5be4...). It differs from release 1.2's picture (runs/signoff_7_final.png) only in the wires of 27 nets, since a metal-only change moves no cell. Every cell is coloured by the unit that it serves, found from its hierarchy or from the registers that its logic feeds (runs/picture_units.rst), and 0.2% of the cells belong to no unit. The spare clusters are the short black rows spread over the core. The six SRAMs stand against the north edge with their pin edges marked dark. The lanes fill the south, the reducer the south-east and the SK correction lies between them. The input stream pins are high on the west edge, the output stream pins in the middle of the east edge, and the APB, reset and scan pins and core_clk along the south edge.

## Release 1.3

Release 1.3 is revision 1 of the block, and revision 1 is the block to hand off. It adds ERROR bit 1, NO_SELECTION, which is set while a tensor unit offers beats before firmware has written a valid selection, and reads 1 in ID.REVISION (doc/interface.rst). It is made in the metal and via masks alone on release 1.2's base layers: release 1.2's RTL, scripts, bench and build stay as they are, and make rebuilds release 1.2's database at six threads, checks it against the SHA-256 in eco/start.sha256 and applies the edit list eco/rev1.edits to it (flow/metal_eco.tcl), which uses eleven spares of cluster 63 and the revision tie spare_revision_0. The RTL and bench changes are patches (eco/rev1.patch, eco/tb.patch) that make applies to copies, and eco/sru_rev1.toml signs revision 1 off with the same locked limits, a [frozen] table against release 1.2's database and goals of its own. doc/integration.rst, section Metal-only changes, gives the gates and nets, and runs/rev1.rst the run record.

Release 1.3 is commit 4f708f5, which holds the records of both revisions. Its release run, signoff-9 (runs/signoff_9.rst), was made from a clean checkout of commit 9a942a3 with the locked limits and the locked bench beside it and an empty build folder. `make signoff RECORD=--record THREADS=6` rebuilt release 1.2's database from synthesis to GDS with the SHA-256 of release 1.2's, gave SIGNOFF PASS for sru (28 passed) and, after the ECO stage, for sru_rev1 (30 passed), with every project script passing on both, in 143 minutes. `signoff run --release` passed on both configurations on the same build, and `make handoff handoff-check-fails` wrote and checked the views of both revisions. CI passed on a clean checkout of 4f708f5 in 906 s. The sru_rev1 rows of runs/signoff.csv were recorded in that run, and the commits after 9a942a3 change only records, documents, the slack report of an edit list (make metal-eco-paths) and the place of the Makefile's ECO variables, which CI needed and no stage of make signoff reads.

| figure | release 1.2 (signoff-8) | revision 1 (signoff-9) |
| --- | --- | --- |
| setup WNS func, SS, TT, FF | +20.2, +173.1, +241.6 ps | +20.2, +171.4, +241.2 ps |
| setup WNS shift, SS, TT, FF | +643.8, +733.3, +781.0 ps | +643.7, +735.0, +781.4 ps |
| hold WNS func and shift, SS, TT, FF | +20.3, +11.9, +5.6 ps | +20.3, +11.9, +5.6 ps |
| new paths, setup SS and hold FF (extracted) | none | spare flop D +358.8 and +14.7 ps, rsp_rdata[1] D +240.0 and +73.7 ps (make metal-eco-paths on rev1-dev's database, identical to signoff-9's) |
| power, TT, workload (estimate) | 68.065 mW | 68.065 mW |
| leakage, TT | 0.820 mW | 0.820 mW |
| static IR drop, VDD and VSS | 2.50%, 1.55% | 2.50%, 1.55% |
| cells after synthesis (sign-off count), at sign-off | 51,720, 56,488 | 51,908, 56,488 |
| spares used, left | 0, 1,536 and 4 revision tie-highs | 11 and spare_revision_0, 1,525 and 3 tie-highs |
| [frozen] base layers, pins, outline | | 0, 0 and 0 changes |
| cells added, removed, resized, moved | | 0, 0, 0, 0 |
| nets rerouted | | 27, of which 25 touched by the edit list (at most 35) |
| ECO stage, four threads | | 1,699 s (1,701 and 1,610 s in rev1-dev for the same database) |

The new flop's hold path from in_valid keeps 14.7 ps at FF, 19.1 ps less than the placement estimate of the edit list gave, and needed no spare buffer. Setup at TT fell 1.7 ps on the output budget of out_last, whose data path is unchanged, because the constraints now take a register 1.6 ps earlier as the reference of the core_clk port budgets (runs/rev1.rst). Power and IR drop are unchanged, because the workload always writes a selection before it offers a beat, so the new flag does not toggle there. The synthesized cell count rose by 188 because synthesis maps the patched RTL anew; the layout's cells are release 1.2's.

Open or unchecked in revision 1, besides the items that release 1.2 lists below:

- Only the top-level bench checks NO_SELECTION. The APB unit bench leaves the loader's new in_valid input open and the smoke bench reads only ERROR bit 0.
- The interface manual does not say whether in_valid in the cycles between core_rst_n falling and the internal reset can set the flag, which the reset clears either way.
- The workload gives the flag no activity, so its power is that of a static register.
- Three revision tie-highs and 1,525 spares are left for later revisions, and the edit list's names hold only for release 1.2's database, which make checks by its SHA-256 before the ECO stage.

## Release 1.2

Release 1.2 is commit 0ba2f28, which holds its record. Its release run, signoff-8 (runs/signoff_8.rst), was made from a clean checkout of that commit with the locked limits and the locked bench beside it and an empty build folder, on six threads. `make signoff RECORD=--record` rebuilt the block from synthesis to GDS and gave SIGNOFF PASS on every check in both modes at SS, TT and FF, with the locked bench passing unchanged, every project script passed, and the record it wrote equals the one that the commit holds. `signoff run signoff/sru.toml --release` on the same build then passed with nothing open, and `make handoff handoff-check-fails` wrote the hand-off views and checked them. The build's sources are those of commit c260a50, built in run signoff-7 (runs/signoff_7.rst) with the same stage lines and the same final database. Its stall script failed on the revision field's tie cells, and 0ba2f28 fixes that script and changes no input of any stage. Later commits change only records, documents, the rehearsal's check list and the hold trace script.

What changed since release 1.1:

- The floorplan comes from committed numbers: release 1.0's core (512 rows, 2.16 um margins), each macro's corner and orientation, and the pin plan in flow/pin_plan.tsv. The floorplan check compares them with the layout and fails on a copy with the core moved by one row (runs/floorplan_fixed.rst).
- The base layers carry 96 spare clusters of 17 RVT cells each (gates, two flops and a tie), placed by unit and by distance so that every cell lies within 25 um of one, stitched into the scan chains, fixed and dont_touch (doc/spec.rst, section Spare cells, and runs/spares.rst).
- ID bits 15:12 are a metal-programmable revision field, four tie cells each with a tie of the other value beside it. Release 1.2 reads revision 0 (doc/interface.rst).
- A metal-only ECO stage (flow/metal_eco.tcl) applies an edit list of connections to the routed database and refuses any that places, moves, adds or removes a cell. It was rehearsed on a copy of release 1.2's database with revision 1 and a one-cycle gap in in_ready after each last beat, made from seven spares of the cluster beside the input port and the revision tie (eco/, runs/metal_eco.rst, doc/integration.rst). In runs rehearsal-1 and rehearsal-2, [frozen] found the base layers, pins and outline unchanged (0 cells added, removed, resized or moved, 15 nets rerouted), the netlist was equivalent to the resynthesized patched RTL and to that RTL, routing, DRC and LVS passed, and setup and hold stayed at +20.2 and +5.6 ps in both modes, in 44 minutes for the ECO and 15 for its checks. [frozen] failed on a copy with one cell moved by three sites, and the stage refused edit lists that move or add a cell. The rehearsal leaves out the checks that run the locked bench, which reads revision 0, and so power and IR drop of the revision were not judged.
- Threshold recovery reads the worst paths instead of the timer's stale worst-slack record and goes down to 10 ps above its margin (runs/vt_timer.rst).
- The rise of register switching power and the hold buffers at global route of release 1.1 are traced (runs/register_power.rst, runs/hold_at_grt.rst), and the insertion delay is broken down (runs/insertion_delay.rst).

| figure | release 1.1 (signoff-6) | release 1.2 (signoff-8) |
| --- | --- | --- |
| setup WNS, SS, func | +21.7 ps | +20.2 ps |
| hold WNS, FF, func and shift | +6.7 ps | +5.6 ps |
| power, TT, workload (estimate) | 67.51 mW | 68.06 mW |
| leakage, TT (standard cells) | 0.824 mW (0.050 mW) | 0.820 mW (0.046 mW) |
| cells after synthesis, at sign-off | 51,789, 54,577 | 51,720, 56,488 |
| spare cells and revision ties | none | 1,640 (96 clusters of 17, 4 tie-high and 4 tie-low cells of the revision field) |
| cell area (spares) | 8,271.0 um² | 8,513.9 um² (206.1 um²) |
| core area, utilization at sign-off | 209.52 x 136.89 um, 28,681 um², 58.6% | 209.52 x 138.24 um, 28,964 um², 58.9% |
| hold buffers (tree, global route, ECO) | 1,479 (1,234, 243, 2) | 1,445 (1,064, 377, 4) |
| SLVT, LVT, RVT share | 2.2%, 19.5%, 78.2% | 1.5%, 18.7%, 79.8% |
| core_clk insertion delay (clock script) | 340.9 ps | 309.5 ps |
| core_clk skew (clock script) | 42.7 ps | 35.3 ps |
| static IR drop, VDD and VSS | 1.67%, 1.53% | 2.50%, 1.55% |

Insertion delay fell by 31.4 ps and keeps 40.5 ps under the 350 ps cap. The balancing pads every branch to the latest clock gate, and in release 1.2's placement the latest gates sit 19.3 ps earlier at the tree's estimate than release 1.1's (303.7 against 323.0 ps), so the margin is the tree builder's grouping of gates on this placement and not a setting. runs/insertion_delay.rst shows how eight far gates set release 1.1's target. Setup fell by 1.5 ps because threshold recovery now spends slack down to 20.2 ps, 0.2 ps over its 20 ps margin, which is what the margin allows. Four figures got worse, each for a cause that the records give. Power rose 0.55 mW, of which 0.23 mW is the clock pins of the 192 spare flops on the ungated clock and most of the rest the clock tree that reaches them. The VDD drop rose to 2.50%, at a point at the top of the channel west of u_obuf0 where a leaf clock buffer that drives six spare flops of the reach clusters sits beside the SRAM's clock buffer. Hold at FF fell 1.1 ps, and the hold buffers of global routing rose to 377, mostly at SRAM inputs, where the global-route estimate puts the SRAM clock pins late (runs/hold_at_grt.rst).

Open or unchecked:

- The spare flops are not clock-gated, and the reach clusters' flops brought the leaf buffer that sets the VDD drop. Spare flops only in the clusters by unit, or a spare clock gate for them, was not tried.
- The global-route estimate of the SRAM clock pins is 45 to 52 ps later than extraction, so global routing adds hold buffers that the routed block may not need. Their extracted need was not read.
- The clock script's clock-path slew branch has never run, because neither SDC sets set_max_transition -clock_path. Clock-pin slew is judged by the sign-off command (39.6 ps at TT against 60 ps).
- Paths through an SRAM, power and IR drop rest on the fakeram's typical-only view and on the specification's 5 mW per SRAM, so they are estimates.
- No top level has been built, so the connection of the top grid to the block's M9 straps is untried.
- The locked limits plan 102,000 cells, looser than the specification's estimate of about 51,000.
- Four mutants survive the bench, listed in doc/verification.rst.

## Release 1.1

Release 1.1 is commit 6b3feb4, which holds the record of its run. The build's sources are those of commit f099fe8, from which run signoff-6 (runs/signoff_6.rst) was made, in a clean checkout with the locked limits and the locked bench beside it and an empty build folder, on six threads. `make signoff RECORD=--record` rebuilt the block from synthesis to GDS and gave SIGNOFF PASS on every check in both modes at SS, TT and FF, with the locked bench passing unchanged, every project script passed, and runs/signoff.csv was recorded. `signoff run signoff/sru.toml --release` on the same build then passed with nothing open, and `make handoff handoff-check-fails` wrote the hand-off views and checked them. A clean checkout of f099fe8 alone fails its own `make signoff` on the record check, because it still holds release 1.0's runs/signoff.csv (51,789 cells after synthesis recorded as 53,042); commit 6b3feb4 changes only that record and the documents, and the `--release` run of signoff-6, which read the record as 6b3feb4 holds it, passed on the same build (SIGNOFF PASS, 29 passed, record 19 of 19).

What changed since release 1.0:

- Reset by plan. Datapath registers that nothing reads before a valid, last or clear bit loads them have no reset any more (7,015 of the 7,782 reset bits of release 1.0 lose it and 767 keep it; the rule and the table are in doc/spec.rst), and the interface manual says that out_data is undefined while out_valid is low. The four-state run now carries traffic and probes every clock-gate enable, SRAM control and control register, and fails on a copy with one needed reset removed (runs/reset_plan.rst).
- The synchronized core reset is distributed by a balanced three-level buffer tree built from the placed loads, in place of the seven-buffer chain of release 1.0 (runs/reset_plan.rst).
- The clock routing rule is set before the tree is balanced, and the balance runs on a clock wire estimate fitted to the extracted arrivals of the rule's trunk (runs/clock_balance.rst).
- The ECO stage repairs setup on the extracted view to 20 ps, and a new stage moves cells off the critical paths to slower thresholds of the same footprint while every path keeps those 20 ps (runs/power_recovery.rst).
- The picture gives every cell its unit (runs/picture_units.rst).

| figure | release 1.0 (signoff-4) | release 1.1 (signoff-6) |
| --- | --- | --- |
| setup WNS, SS, func | +6.7 ps | +21.7 ps |
| hold WNS, FF, func and shift | +5.0 ps | +6.7 ps |
| power, TT, workload (estimate) | 67.80 mW | 67.51 mW |
| leakage, TT (standard cells) | 0.885 mW (0.112 mW) | 0.824 mW (0.051 mW) |
| cells after synthesis, placed | 53,042, 55,236 | 51,789, 54,577 |
| cell area | 8,355.0 um² | 8,271.0 um² |
| hold buffers | 1,318 | 1,479 |
| SLVT, LVT, RVT share | 11.6%, 22.5%, 65.9% | 2.2%, 19.5%, 78.2% |
| core_clk insertion delay (clock script) | 321.8 ps | 340.9 ps |
| core_clk skew (clock script) | 48.4 ps | 42.7 ps |
| reset net: loads, levels, worst delay | 2,049, 7, 688.6 ps | 515, 3, 255.4 ps |

Setup slack more than tripled. 1.7 ps of the gain came from the reset work and the balancing together, which took every reset path out of the 50 worst endpoints, and the rest from the ECO's setup repair, which resized six cells. Power, leakage, cells and area fell a little. Three figures got worse, each with its cause in the run records: the insertion delay rose by 19.1 ps to 9.1 ps under the limit, and the hold buffers by 161, both from the fitted clock estimate (runs/clock_balance.rst), and the clock tree took 104 more cells.

Release 1.1 left open the floorplan's sizing from the netlist and the threshold recovery that stopped at the 120 ps band, both closed in release 1.2, and the items that release 1.2 still lists.

## Release 1.0

Release 1.0 is commit 250ebc6, built and signed off in run signoff-4 (runs/signoff_4.rst) from a clean checkout, which repeated run signoff-3 figure for figure. Its figures stay in runs/ under those run names.

## Targets

Figures are those of revision 1, the block to hand off, from run signoff-9, the release run of release 1.3, unless stated. Release 1.2's figures in the same run are equal except where the release 1.3 table above shows otherwise. The port paths were read on release 1.2's final database of signoff-7, which is identical to signoff-9's start, and revision 1 changed no port path but for one added load on in_valid's buffered net. Each figure names its run in runs/.

| target | limit | measured | run |
| --- | --- | --- | --- |
| core_clk setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz, slack >= 0 | +20.2 ps (extracted) | signoff-9 |
| hold at FF, 8 ps uncertainty | slack >= 0 in both modes | +5.6 ps at FF (func and shift), +20.3 ps at SS | signoff-9 |
| apb_clk, asynchronous to core_clk | 200 MHz | met, crossings check passed, worst APB input path +1,626.7 ps | signoff-9 |
| scan shift mode | 100 MHz on both clocks | setup +643.8 ps at SS, hold +5.6 ps at FF | signoff-9 |
| full scan | 16 chains | 15 x 514-515 flops on core_clk, 91 on apb_clk, spare flops included, every chain shifts on revision 1's routed netlist | signoff-9 (scan shift simulation) |
| clock gating, synchronous resets | | 103 clock gates and 140 copies, no flop with an asynchronous reset | signoff-9 |
| core_clk insertion delay | 350 ps at most | 309.5 ps (clock script, SS, extracted) | signoff-9 |
| core_clk skew | 80 ps at most | 35.3 ps over every core_clk sink (clock script) | signoff-9 |
| input stream, west edge | 400 ps input and output delay | in_* to registers +208.4 ps, in_ready +152.2 ps (SS) | signoff-7 (port paths script, release 1.2); revision 1's new in_valid path +358.8 ps (rev1-dev) |
| output stream, east edge | 500 ps input and output delay | out_ready +210.1 ps, out_* +53.6 ps (SS) | signoff-7 (port paths script) |
| APB and scan, south edge | 2.5 ns input and output delay on apb_clk | APB inputs +1,626.7 ps, outputs +2,070.8 ps (SS) | signoff-7 (port paths script) |
| clock pin | southwest corner | core_clk on M5 at x = 5.148 um of the south edge | signoff-9 (floorplan check) |
| outline | 1.5:1, long side west to east, 54% at first floorplan, fixed at RTL freeze | 213.84 x 142.56 um, 30,485 um², core 209.52 x 138.24 um from committed numbers, 53.5% at the floorplan, locked goal met | signoff-9 (floorplan check) |
| layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7, clock on M4 to M7, grid to M9 | signoff-9 |
| static IR drop | 3% per rail, 5 mW per SRAM | 2.50% VDD, 1.55% VSS (estimate: SRAM power from the limits) | signoff-9 |
| SLVT share | 32% of cells at most | 1.5% of 56,488 cells | signoff-9 |
| cells | about 51,000 | 51,908 after synthesis of revision 1's RTL at LANES 4 (51,720 for release 1.2), 56,488 at sign-off with 1,640 spares and revision ties, 11 spares and one tie used by revision 1 | signoff-9 |
| results bit-exact to the model | every beat | 12 of 12 bench runs of revision 1's bench pass on its RTL and both netlists (11 of 11 of the locked bench on release 1.2) | signoff-9 (bench, gatesim) |
| throughput | one coefficient per 48 cycles with 4 lanes | 48 cycles x 4 lanes = 192 lane-cycles | signoff-9 (workload run) |
| stop after out_ready falls | three beats at most | at most three, checked after every fall | signoff-9 (backpressure and workload runs) |
| stall | only APB, synchronizer, port and skid registers run | 637 flops not held (636 in release 1.2), the new flag among the register interface's, all of those kinds | signoff-9 (stall script) |
| DRC, LVS | no class of marker beyond a stock block's | 0 markers outside the stock classes, LVS clean | signoff-9 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | written and checked for both revisions, revision 1's LEF with release 1.2's outline and pins | signoff-9 (make handoff) |

## Layout of the repository

| folder | contents |
| --- | --- |
| doc/ | specification, interface manual, design review, verification, integration notes |
| rtl/ | SystemVerilog, one module per file |
| model/ | reference model in Python, its self-test, the vector generator |
| tb/ | self-checking top-level bench; models of the kit's ICG and SRAM for the project's own simulations |
| tests/ | generated vectors (cases/), unit benches, four-state and scan shift simulations |
| constraints/ | func.sdc, whose one input is the core_clk period, and shift.sdc |
| flow/ | Yosys and OpenROAD scripts by stage, the project's checks |
| signoff/ | sign-off configurations of both grades, their shared part and the locked limits |
| runs/ | run table, run records, pictures |

## Tools and tests

The project needs the installed `signoff` command, which is its sign-off, together with Yosys (with read_slang), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout's Python module and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

The test command is `make ci`. It checks that design_1g1.json is what make writes from design.json, runs the model's self-test, the unit benches, the four-state reset simulation, `signoff run signoff/sru.toml --only lock,design,bench,coverage,mutants`, `signoff run signoff/sru_1g1.toml --only lock,design,bench`, the flow through detailed placement at 909 ps with its checks (unconstrained endpoints, SDC names, macros, supplies), the floorplan and scan check and its failing copy, the stall script and its failing copy, the scan shift simulation, and `signoff run --early` on the placed database with both configurations.

`make place` builds the placed database in build/sru/ and `make final` the routed database and GDS; every stage reruns when the content of its inputs changes. The block is built at the 1.1 GHz grade's period (CORE_CLK_PS = 909), and the release's stages run at six threads whatever THREADS says, so that a rebuild gives the released database bit for bit. The last repair is an ECO stage on the routed database (flow/eco.tcl). On the extracted parasitics it repairs slew and capacitance with 10% to spare, repairs setup to 20 ps, puts a hold buffer before each endpoint under 5 ps, and routes the touched nets again. The stage after it (flow/vt.tcl) moves cells off the critical paths to a slower threshold of the same footprint, which needs no routing. `make signoff` builds the GDS, runs the sign-off command on every check in both modes with signoff/sru.toml (1.0 GHz) and then signoff/sru_1g1.toml (1.1 GHz), and beside them the project's own scripts (scan shift, four-state run, stall script, clock script, port paths script at both periods, floorplan, spare and SLVT check), and last compares the final database with eco/start.sha256. It fails when any part fails and runs outside CI. `make handoff` writes the views for the top level (GDS, abstract LEF, netlist, SPEF, Liberty at SS, TT and FF, func.sdc at 1.0 GHz, func_1g1.sdc at 1.1 GHz and shift.sdc) into build/sru/handoff/ and checks them against the floorplan, as doc/integration.rst describes. `make picture` draws the routed block. Flat timing across a hierarchy has nothing to judge in this single flat level. The clock script reads clock-path slew only where an SDC sets set_max_transition -clock_path, and neither SDC does, so that part of it has not run; clock-pin slew is judged by the sign-off command.
