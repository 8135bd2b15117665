# Lautaret-SRU

Lautaret-SRU is the BFV scale-and-round unit of the FHE accelerator, placed 32 times in the cluster. Each tensor-product coefficient arrives in RNS over the ciphertext base Q and the auxiliary base Bsk, four residues per 128-bit beat, and leaves in Q scaled by t/Q, computed with the fast base conversion of BEHZ and a centered Shenoy-Kumaresan correction. Four multiply-accumulate lanes and a pipelined Montgomery reducer complete one coefficient every 48 cycles. The block is one flat ASAP7 macro at 1.0 GHz with about 54,600 placed cells and six fakeram_256x128 SRAMs (input buffers, constant banks and output buffers), configured over APB.

![routed layout of release 1.1, cells coloured by the unit that they serve, SRAMs named, pins marked on the die edge](runs/signoff_6_final.png)

The picture shows the routed block of run signoff-6, release 1.1. Every cell is coloured by the unit that it serves, found from its hierarchy or from the registers that its logic feeds (runs/picture_units.rst), and 0.1% of the cells belong to no unit. The six SRAMs stand against the north edge with their pin edges marked dark. The lanes fill the south, the reducer the south-east and the SK correction lies between them. The input stream pins are high on the west edge, the output stream pins in the middle of the east edge, and the APB, reset and scan pins and core_clk along the south edge.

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

Open or unchecked:

- The floorplan stage sizes the core from the netlist, so release 1.1's smaller netlist gave a core five rows shorter than release 1.0's, inside the same die, with the macros and pins where they were (doc/spec.rst, section Floorplan, clock and power). A row count fixed in the settings was not made.
- Release 1.1's threshold recovery stopped at cells with 120 ps of setup slack, because a band closer to the margin left the slack at -410 ps. That figure was a stale record of the timer's worst-slack query, and the flow now reads the worst paths and goes down to 10 ps above its margin (run record Threshold recovery and the timer). On release 1.1's ECO database that kept 3,621 swaps at +20.36 ps, but the changed stage has not been signed off.
- The clock script's clock-path slew branch has never run, because neither SDC sets set_max_transition -clock_path. Clock-pin slew is judged by the sign-off command (40.2 ps at TT against 60 ps).
- Paths through an SRAM, power and IR drop rest on the fakeram's typical-only view and on the specification's 5 mW per SRAM, so they are estimates.
- No top level has been built, so the connection of the top grid to the block's M9 straps is untried.
- The locked limits plan 102,000 cells, looser than the specification's estimate of about 51,000.
- Four mutants survive the bench, listed in doc/verification.rst.

## Release 1.0

Release 1.0 is commit 250ebc6, built and signed off in run signoff-4 (runs/signoff_4.rst) from a clean checkout, which repeated run signoff-3 figure for figure. Its figures stay in runs/ under those run names.

## Targets

Figures come from run signoff-6, the release run of release 1.1, unless stated. Each names its run in runs/.

| target | limit | measured | run |
| --- | --- | --- | --- |
| core_clk setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz, slack >= 0 | +21.7 ps (extracted) | signoff-6 |
| hold at FF, 8 ps uncertainty | slack >= 0 in both modes | +6.7 ps at FF (func and shift), +22.7 ps at SS | signoff-6 |
| apb_clk, asynchronous to core_clk | 200 MHz | met, crossings check passed, worst APB input path +1,523.8 ps | signoff-6 |
| scan shift mode | 100 MHz on both clocks | setup +635.0 ps at SS, hold +6.7 ps at FF | signoff-6 |
| full scan | 16 chains | 15 x 502-503 flops on core_clk, 89 on apb_clk, every chain shifts on the routed netlist | signoff-6 (scan shift simulation) |
| clock gating, synchronous resets | | 103 clock gates and 140 copies, no flop with an asynchronous reset | signoff-6 |
| core_clk insertion delay | 350 ps at most | 340.9 ps (clock script, SS, extracted) | signoff-6 |
| core_clk skew | 80 ps at most | 42.7 ps over every core_clk sink (clock script) | signoff-6 |
| input stream, west edge | 400 ps input and output delay | in_* to registers +167.1 ps, in_ready +126.2 ps (SS) | signoff-6 (port paths script) |
| output stream, east edge | 500 ps input and output delay | out_ready +189.0 ps, out_* +73.1 ps (SS) | signoff-6 (port paths script) |
| APB and scan, south edge | 2.5 ns input and output delay on apb_clk | APB inputs +1,523.8 ps, outputs +2,037.1 ps (SS) | signoff-6 (port paths script) |
| clock pin | southwest corner | core_clk on M5 at x = 5.148 um of the south edge | signoff-6 (floorplan check) |
| outline | 1.5:1, long side west to east, 54% at first floorplan | 213.84 x 142.56 um, 30,485 um², locked goal met | first-placement, signoff-6 |
| layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7, clock on M4 to M7, grid to M9 | signoff-6 |
| static IR drop | 3% per rail, 5 mW per SRAM | 1.67% VDD, 1.53% VSS (estimate: SRAM power from the limits) | signoff-6 |
| SLVT share | 32% of cells at most | 2.2% of 54,577 cells | signoff-6 |
| cells | about 51,000 | 51,789 after synthesis at LANES 4, 54,577 placed | signoff-6 |
| results bit-exact to the model | every beat | 11 of 11 bench runs pass on RTL and both netlists | signoff-6 (bench, gatesim) |
| throughput | one coefficient per 48 cycles with 4 lanes | 48 cycles x 4 lanes = 192 lane-cycles | signoff-6 (workload run) |
| stop after out_ready falls | three beats at most | at most three, checked after every fall | signoff-6 (backpressure and workload runs) |
| stall | only APB, synchronizer, port and skid registers run | 636 flops not held, all of those kinds | signoff-6 (stall script) |
| DRC, LVS | no class of marker beyond a stock block's | 0 markers outside the stock classes, LVS clean | signoff-6 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | written and checked from the release build | signoff-6 (make handoff) |

## Layout of the repository

| folder | contents |
| --- | --- |
| doc/ | specification, interface manual, design review, verification, integration notes |
| rtl/ | SystemVerilog, one module per file |
| model/ | reference model in Python, its self-test, the vector generator |
| tb/ | self-checking top-level bench; models of the kit's ICG and SRAM for the project's own simulations |
| tests/ | generated vectors (cases/), unit benches, four-state and scan shift simulations |
| constraints/ | func.sdc and shift.sdc |
| flow/ | Yosys and OpenROAD scripts by stage, the project's checks |
| signoff/ | sign-off configuration and the locked limits |
| runs/ | run table, run records, pictures |

## Tools and tests

The project needs the installed `signoff` command, which is its sign-off, together with Yosys (with read_slang), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout's Python module and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

The test command is `make ci`. It runs the model's self-test, the unit benches, the four-state reset simulation, `signoff run signoff/sru.toml --only lock,design,bench,coverage,mutants`, the flow through detailed placement with its checks (unconstrained endpoints, SDC names, macros, supplies), the floorplan and scan check and its failing copy, the stall script and its failing copy, the scan shift simulation, and `signoff run --early` on the placed database.

`make place` builds the placed database in build/sru/ and `make final` the routed database and GDS; every stage reruns when the content of its inputs changes. The last repair is an ECO stage on the routed database (flow/eco.tcl). On the extracted parasitics it repairs slew and capacitance with 10% to spare, repairs setup to 20 ps, puts a hold buffer before each endpoint under 5 ps, and routes the touched nets again. The stage after it (flow/vt.tcl) moves cells off the critical paths to a slower threshold of the same footprint, which needs no routing. `make signoff` builds the GDS and runs the sign-off command on every check in both modes, then the project's own scripts (scan shift, four-state run, stall script, clock script, floorplan and SLVT check); it took 94 minutes on six threads in run signoff-6 and runs outside CI. `make handoff` writes the views for the top level (GDS, abstract LEF, netlist, SPEF, Liberty at SS, TT and FF, and the SDC of each mode) into build/sru/handoff/ and checks them, as doc/integration.rst describes. `make picture` draws the routed block. Flat timing across a hierarchy has nothing to judge in this single flat level. The clock script reads clock-path slew only where an SDC sets set_max_transition -clock_path, and neither SDC does, so that part of it has not run; clock-pin slew is judged by the sign-off command.
