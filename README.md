# Lautaret-SRU

Lautaret-SRU is the BFV scale-and-round unit of the FHE accelerator, placed 32 times in the cluster. Each tensor-product coefficient arrives in RNS over the ciphertext base Q and the auxiliary base Bsk, four residues per 128-bit beat, and leaves in Q scaled by t/Q, computed with the fast base conversion of BEHZ and a centered Shenoy-Kumaresan correction. Four multiply-accumulate lanes and a pipelined Montgomery reducer complete one coefficient every 48 cycles. The block is one flat ASAP7 macro at 1.0 GHz with about 53,000 standard cells and six fakeram_256x128 SRAMs (input buffers, constant banks and output buffers), configured over APB.

![routed layout, cells coloured by unit](runs/signoff_2_final.png)

The block is signed off. One `make signoff` from a clean checkout of commit 046fc39 rebuilt it to GDS and gave SIGNOFF PASS on every check of the sign-off command in both modes at SS, TT and FF, and the project's own scripts passed (run signoff-2, runs/signoff_2.rst). Nothing is pending. The lock check had nothing to compare in that clone and passes in the working checkout. The RTL and the outline are frozen at commit 4f95a21.

## Targets

Figures come from run signoff-2 (clean checkout of commit 046fc39, recorded in runs/signoff.csv) unless stated; each names its run in runs/.

| target | limit | measured | run |
| --- | --- | --- | --- |
| core_clk setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz, slack >= 0 | +24.3 ps (extracted) | signoff-2 |
| hold, 8 ps uncertainty | slack >= 0 | +10.8 ps at FF (func), +28.4 ps at SS (shift) | signoff-2 |
| apb_clk | 200 MHz | met; clock-pin slew 46.0 ps at TT against 60 ps | signoff-2 |
| throughput | 192 lane-cycles per coefficient | 48 cycles x 4 lanes = 192 | bench run workload |
| results bit-exact to the model | every beat | 11 of 11 runs pass on RTL and both netlists | signoff-2 (bench, gatesim) |
| stop after out_ready falls | at most 3 beats | at most 3, checked after every fall | bench runs backpressure, workload |
| cells | about 51,000 (LANES nearest) | 53,042 synthesized at LANES 4 (48,044 at LANES 3), 60,881 placed | trial-synthesis, signoff-2 |
| outline | 1.5:1, 54% at first floorplan | 1.500, 54.0%, die 213.84 x 142.56 um | first-placement |
| core_clk insertion delay | 350 ps | 337.3 ps (project script), 291 ps mean (sign-off) | signoff-2 |
| core_clk skew | 80 ps | 56.2 ps (project script), 51 ps (sign-off) | signoff-2 |
| static IR drop | 3% per rail, 5 mW per SRAM | 1.79% (estimate: SRAM power from the limits) | signoff-2 |
| SLVT share | at most 32% of cells | 10.5% of 60,881 cells | signoff-2 |
| DRC, LVS | no marker beyond a stock block | 0 markers, LVS clean | signoff-2 |
| scan | 16 chains, core chains within 5% | 15 x 502-503 on core_clk, 89 on apb_clk, all shift on the routed netlist | signoff-2 |
| stall | only APB, synchronizer, port, skid registers unheld | 636 unheld flops, all allowed | signoff-2 (stall script) |
| layers | signals M1-M7, power M8-M9 | signals on M2-M7, grid to M9 | signoff-2 |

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

`make place` builds the placed database in build/sru/ and `make final` the routed database and GDS; every stage reruns when the content of its inputs changes. The last repair is an ECO stage on the routed database (flow/eco.tcl), which puts a hold buffer before each endpoint that extracted timing shows under 5 ps. `make signoff` builds the GDS and runs the sign-off command on every check in both modes, then the project's own scripts (scan shift, four-state run, stall script, clock script, floorplan and SLVT check); it takes about an hour on eight threads and runs outside CI. `make handoff` writes the views for the top level (GDS, abstract LEF, netlist, SPEF, Liberty at SS, TT and FF, and the SDC of each mode) into build/sru/handoff/ and checks them, as doc/integration.rst describes. `make picture` draws the routed block. Flat timing across a hierarchy has nothing to judge in this single flat level. The clock script reads clock-path slew only where an SDC sets set_max_transition -clock_path, and neither SDC does, so that part of it has not run; clock-pin slew is judged by the sign-off command.
