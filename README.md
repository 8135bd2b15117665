# Lautaret-SRU

Lautaret-SRU is the BFV scale-and-round unit of the FHE accelerator, placed 32 times in the cluster. Each tensor-product coefficient arrives in RNS over the ciphertext base Q and the auxiliary base Bsk, four residues per 128-bit beat, and leaves in Q scaled by t/Q, computed with the fast base conversion of BEHZ and a centered Shenoy-Kumaresan correction. Four multiply-accumulate lanes and a pipelined Montgomery reducer complete one coefficient every 48 cycles. The block is one flat ASAP7 macro at 1.0 GHz with about 53,000 standard cells and six fakeram_256x128 SRAMs (input buffers, constant banks and output buffers), configured over APB.

![placement](runs/trial_place.png)

The design is not signed off. It has been taken through detailed placement; clock tree, routing and the full sign-off run are still open.

## Targets

Figures come from commit 85ac3a8 unless stated; each names its run in runs/.

| target | limit | measured | run |
| --- | --- | --- | --- |
| core_clk, setup at SS 0.63 V 100 C with 5% OCV, 30 ps uncertainty | 1.0 GHz, slack >= 0 | +55.6 ps after placement, ideal clocks | first-placement |
| hold at FF, 8 ps uncertainty | slack >= 0 | not run | |
| apb_clk | 200 MHz | met after placement (no path near the limit) | first-placement |
| throughput | 192 lane-cycles per coefficient | 48 cycles x 4 lanes = 192 | bench run workload |
| results bit-exact to the model | every beat | 11 of 11 bench runs pass | signoff bench |
| stop after out_ready falls | at most 3 beats | 3 at most, checked after every fall | bench runs backpressure, workload |
| cells | about 51,000 (LANES nearest) | 53,048 at LANES 4, 48,044 at LANES 3 | trial-synthesis |
| outline | 1.5:1, 54% at first floorplan | 1.500, 54.0% (core 209.52 x 138.24 um) | first-placement |
| core_clk insertion delay, skew | 350 ps, 80 ps | not run | |
| static IR drop | 3% per rail, 5 mW per SRAM | not run | |
| SLVT share | at most 32% of cells | 12.3% after placement | first-placement |
| scan | 16 chains, core chains within 5% | 15 x 502-503 on core_clk, 89 on apb_clk, all shift | first-placement, scan-check |
| stall | only APB, synchronizer, port, skid registers unheld | 636 unheld flops, all allowed | stall-check |
| layers | signals M1-M7, power M8-M9 | signals M2-M7 in the flow settings | |

## Layout of the repository

| folder | contents |
| --- | --- |
| doc/ | specification, interface manual, design review |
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

`make place` builds the placed database in build/sru/; every stage reruns when the content of its inputs changes.
