# Lautaret-SRU

Lautaret-SRU is the BFV scale-and-round unit of the FHE accelerator, placed 32 times in the cluster. Each tensor-product coefficient arrives in RNS over the ciphertext base Q and the auxiliary base Bsk, four residues per 128-bit beat, and leaves in Q scaled by t/Q, computed with the fast base conversion of BEHZ and a centered Shenoy-Kumaresan correction. Four multiply-accumulate lanes and a pipelined Montgomery reducer complete one coefficient every 48 cycles. The block is one flat ASAP7 macro at 1.0 GHz with about 53,000 standard cells and six fakeram_256x128 SRAMs (input buffers, constant banks and output buffers), configured over APB.

![routed layout, flops coloured by unit](runs/first_pass_final.png)

The design is not signed off. The committed flow reaches GDS and the whole sign-off run (runs/signoff_1.rst): 25 checks pass, including bench, gatesim, equiv, rtl, crossings, DRC, LVS, power and IR, and the project's own scripts pass on the routed database. Hold in shift mode on the scan_in paths, clock-pin slew on eleven apb_clk registers and 84 unbuffered ports stand open in signoff/pending. The RTL and the outline are frozen at commit 4f95a21.

## Targets

Figures come from run signoff-1 (flow of commit 5b81847, recorded in runs/signoff.csv) unless stated; each names its run in runs/.

| target | limit | measured | run |
| --- | --- | --- | --- |
| core_clk setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz, slack >= 0 | +38.0 ps (extracted) | signoff-1 |
| hold, 8 ps uncertainty | slack >= 0 | +11.0 ps at FF (func); −239.4 ps at SS on scan_in paths (shift) | signoff-1, shift open |
| apb_clk | 200 MHz | met; clock-pin slew 64.7 ps against 60 ps at TT | signoff-1, slew open |
| throughput | 192 lane-cycles per coefficient | 48 cycles x 4 lanes = 192 | bench run workload |
| results bit-exact to the model | every beat | 11 of 11 runs pass on RTL and both netlists | signoff-1 (bench, gatesim) |
| stop after out_ready falls | at most 3 beats | at most 3, checked after every fall | bench runs backpressure, workload |
| cells | about 51,000 (LANES nearest) | 53,048 at LANES 4, 48,044 at LANES 3 | trial-synthesis |
| outline | 1.5:1, 54% at first floorplan | 1.500, 54.0%, die 213.84 x 142.56 um | first-placement |
| core_clk insertion delay | 350 ps | 334.9 ps (project script), 291 ps mean (sign-off) | signoff-1 |
| core_clk skew | 80 ps | 58.8 ps (project script), 54 ps (sign-off) | signoff-1 |
| static IR drop | 3% per rail, 5 mW per SRAM | 1.79% (estimate: SRAM power from the limits) | signoff-1 |
| SLVT share | at most 32% of cells | 10.6% of 60,512 cells | signoff-1 |
| DRC, LVS | no marker beyond a stock block | 0 markers, LVS clean | signoff-1 |
| scan | 16 chains, core chains within 5% | 15 x 502-503 on core_clk, 89 on apb_clk, all shift on the routed netlist | signoff-1 |
| stall | only APB, synchronizer, port, skid registers unheld | 636 unheld flops, all allowed | stall-check |
| layers | signals M1-M7, power M8-M9 | signals on M2-M7, grid to M9 | signoff-1 |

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

`make place` builds the placed database in build/sru/ and `make final` the routed database and GDS; every stage reruns when the content of its inputs changes. `make signoff` builds the GDS and runs the sign-off command on every check in both modes, then the project's own scripts (scan shift, four-state run, stall script, clock script, floorplan and SLVT check); it takes about an hour and a half on eight threads and runs outside CI. Flat timing across a hierarchy has nothing to judge in this single flat level.
