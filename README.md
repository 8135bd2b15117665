# Lautaret-SRU

Lautaret-SRU is the BFV scale-and-round unit of the FHE accelerator, placed 32 times in the cluster. Each tensor-product coefficient arrives in RNS over the ciphertext base Q and the auxiliary base Bsk, four residues per 128-bit beat, and leaves in Q scaled by t/Q, computed with the fast base conversion of BEHZ and a centered Shenoy-Kumaresan correction. Four multiply-accumulate lanes and a pipelined Montgomery reducer complete one coefficient every 48 cycles. The block is one flat ASAP7 macro at 1.0 GHz with about 55,000 placed cells and six fakeram_256x128 SRAMs (input buffers, constant banks and output buffers), configured over APB.

![routed layout of release 1.0, cells coloured by unit, SRAMs named, pins marked on the die edge](runs/signoff_3_final.png)

The picture shows the routed block of run signoff-3. The legend names the colour of each unit. The six SRAMs stand against the north edge with their pin edges marked dark. The input stream pins are high on the west edge, the output stream pins in the middle of the east edge, and the APB, reset and scan pins and core_clk along the south edge.

## Release 1.0

Release 1.0 is commit 250ebc6. Its run, signoff-4 (runs/signoff_4.rst), was made from a clean checkout of that commit with the locked limits beside it and an empty build folder. `make signoff RECORD=--record` rebuilt the block from synthesis to GDS and gave SIGNOFF PASS on every check of the sign-off command in both modes at SS, TT and FF, every project script passed, and runs/signoff.csv was recorded. `signoff run signoff/sru.toml --release` on the same build then passed with nothing open, and `make handoff handoff-check-fails` wrote the hand-off views and checked them. Run signoff-4 repeated run signoff-3 (runs/signoff_3.rst), made at commit 86a2221 with the same flow, figure for figure. In signoff-3 the hand-off check had failed on a fault of its own, a regular expression that compared only one LEF pin with the pin plan, and 250ebc6 holds the fix. Later commits change only records and documents.

Closed in this release: the locked outline (die-area goal met), a fixed pin plan held by the floorplan check, hold buffers at their cause (6,754 in run signoff-2, 1,318 now), a double-spacing routing rule on the clock nets above the leaves, slew repair on the extracted view in the ECO stage, and the bench's read with strobes set.

Open or unchecked:

- The clock script's clock-path slew branch has never run, because neither SDC sets set_max_transition -clock_path. Clock-pin slew is judged by the sign-off command (27.8 ps at TT against 60 ps).
- Paths through an SRAM, power and IR drop rest on the fakeram's typical-only view and on the specification's 5 mW per SRAM, so they are estimates.
- No top level has been built, so the connection of the top grid to the block's M9 straps is untried.
- The locked limits plan 102,000 cells, looser than the specification's estimate of about 51,000. The block has 53,042 cells after synthesis and 55,236 placed.
- Setup slack at SS is thin. The worst path runs from the core reset synchronizer to a lane's constant register (runs/worst_setup.rst).
- Four mutants survive the bench, listed in doc/verification.rst.

## Targets

Figures come from run signoff-3 unless stated, and run signoff-4, the release run, gave the same. Each names its run in runs/.

| target | limit | measured | run |
| --- | --- | --- | --- |
| core_clk setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz, slack >= 0 | +6.7 ps (extracted) | signoff-3 |
| hold at FF, 8 ps uncertainty | slack >= 0 in both modes | +5.0 ps at FF (func and shift), +17.0 ps at SS | signoff-3 |
| apb_clk, asynchronous to core_clk | 200 MHz | met, crossings check passed, worst APB input path +1,832.0 ps | signoff-3 |
| scan shift mode | 100 MHz on both clocks | setup +636.1 ps at SS, hold +5.0 ps at FF | signoff-3 |
| full scan | 16 chains | 15 x 502-503 flops on core_clk, 89 on apb_clk, every chain shifts on the routed netlist | signoff-3 (scan shift simulation) |
| clock gating, synchronous resets | | 103 clock gates and 140 copies, no flop with an asynchronous reset | signoff-3 |
| core_clk insertion delay | 350 ps at most | 321.8 ps (clock script, SS, extracted) | signoff-3 |
| core_clk skew | 80 ps at most | 48.4 ps over every core_clk sink (clock script) | signoff-3 |
| input stream, west edge | 400 ps input and output delay | in_* to registers +72.2 ps, in_ready +253.4 ps (SS) | signoff-3 (port paths script) |
| output stream, east edge | 500 ps input and output delay | out_ready +189.9 ps, out_* +126.8 ps (SS) | signoff-3 (port paths script) |
| APB and scan, south edge | 2.5 ns input and output delay on apb_clk | APB inputs +1,832.0 ps, outputs +2,036.1 ps (SS) | signoff-3 (port paths script) |
| clock pin | southwest corner | core_clk on M5 at x = 5.148 um of the south edge | signoff-3 (floorplan check) |
| outline | 1.5:1, long side west to east, 54% at first floorplan | 213.84 x 142.56 um, 30,485 um², locked goal met | first-placement, signoff-3 |
| layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7, clock on M4 to M7, grid to M9 | signoff-3 |
| static IR drop | 3% per rail, 5 mW per SRAM | 1.86% VDD, 1.54% VSS (estimate: SRAM power from the limits) | signoff-3 |
| SLVT share | 32% of cells at most | 11.6% of 55,236 cells | signoff-3 |
| cells | about 51,000 | 53,042 after synthesis at LANES 4, 55,236 placed | trial-synthesis, signoff-3 |
| results bit-exact to the model | every beat | 11 of 11 bench runs pass on RTL and both netlists | signoff-3 (bench, gatesim) |
| throughput | one coefficient per 48 cycles with 4 lanes | 48 cycles x 4 lanes = 192 lane-cycles | signoff-3 (workload run) |
| stop after out_ready falls | three beats at most | at most three, checked after every fall | signoff-3 (backpressure and workload runs) |
| stall | only APB, synchronizer, port and skid registers run | 636 flops not held, all of those kinds | signoff-3 (stall script) |
| DRC, LVS | no class of marker beyond a stock block's | 0 markers outside the stock classes, LVS clean | signoff-3 |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | written and checked from the release build | signoff-3 (make handoff) |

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

`make place` builds the placed database in build/sru/ and `make final` the routed database and GDS; every stage reruns when the content of its inputs changes. The last repair is an ECO stage on the routed database (flow/eco.tcl). On the extracted parasitics it repairs slew and capacitance with 10% to spare, puts a hold buffer before each endpoint under 5 ps, and routes the touched nets again. `make signoff` builds the GDS and runs the sign-off command on every check in both modes, then the project's own scripts (scan shift, four-state run, stall script, clock script, floorplan and SLVT check); it took 89 minutes on eight threads in run signoff-4 and runs outside CI. `make handoff` writes the views for the top level (GDS, abstract LEF, netlist, SPEF, Liberty at SS, TT and FF, and the SDC of each mode) into build/sru/handoff/ and checks them, as doc/integration.rst describes. `make picture` draws the routed block. Flat timing across a hierarchy has nothing to judge in this single flat level. The clock script reads clock-path slew only where an SDC sets set_max_transition -clock_path, and neither SDC does, so that part of it has not run; clock-pin slew is judged by the sign-off command.
