# Lautaret-SRU

Lautaret-SRU is the BFV scale-and-round unit of the FHE accelerator, placed 32 times in the cluster. Each tensor-product coefficient arrives in RNS over the ciphertext base Q and the auxiliary base Bsk, four residues per 128-bit beat, and leaves in Q scaled by t/Q, computed with the fast base conversion of BEHZ and a centered Shenoy-Kumaresan correction. Four multiply-accumulate lanes and a pipelined Montgomery reducer complete one coefficient every 48 cycles. The block is one flat ASAP7 macro with 56,129 placed cells, 1,581 of them spares, and six fakeram_256x128 SRAMs (input buffers, constant banks and output buffers), configured over APB. The block to hand off is release 2.1, one layout signed off at two speed grades, core_clk at 1.0 GHz and at 1.1 GHz, in the outline and pins of release 1.2.

![routed layout of release 2.1, cells coloured by the unit that they serve, spare cells in black, SRAMs named, pins marked on the die edge](runs/signoff_12_final.png)

The picture shows the routed block of release 2.1 from its release run signoff-12. Every cell is coloured by the unit that it serves, found from its hierarchy or from the registers that its logic feeds (runs/picture_units.rst), and 0.2% of the cells belong to no unit. The spare clusters are the short black rows spread over the core. The six SRAMs stand against the north edge with their pin edges marked dark. The four lanes fill the south, the reducer the east below the output buffers and a band under the constant banks, and the SK correction lies between the reducer and the lanes and beside u_obuf0. The input stream pins are high on the west edge, the output stream pins in the middle of the east edge, and the APB, reset and scan pins and core_clk along the south edge.

## Release 2.1

Release 2.1 has new base layers with two corrections of release 2.0's function, and times scan_en at sign-off. Nothing else changed: the floorplan, the flow's settings and the sign-off limits are release 2.0's, and ID still reads 0x5352_1430.

- ERROR.FRAME counts a framing error in the core cycle in which its beat is accepted. The input port had registered its framing condition, so the flag followed its beat one cycle late: a clear one cycle after the beat lost to it, and a read one cycle after the beat missed it. The loader now takes the condition in the beat's cycle, as it takes in_valid for NO_SELECTION.
- After a core reset, a BANK_CMD write with WRITE = 1 ends with PSLVERR and has no effect until a byte of BANK_DATA has been written or a word read into it. A BANK_CMD write that the master held across both resets had been served again after them and had copied the BANK_DATA that the core reset cleared into the bank, without an error. BANK_DATA keeps its reset value of zero (doc/interface.rst, doc/spec.rst section Bank data guard).
- shift.sdc no longer holds scan_en at 1, so the shift mode times it as an ordinary input with the 2.5 ns budget of the south edge, setup and hold at every corner and both grades, into every SE pin, clock gate and scan output gate. The port paths script reports it, and `make handoff` writes shift-mode Liberty views (sru_shift_SS.lib, sru_shift_TT.lib, sru_shift_FF.lib) with its arcs, which the hand-off check requires. The reset entries of the crossing configuration now apply in both modes, because the shift mode now finds the reset crossings too.

tests/error gains the cases read_frame, read_selection and held_bank_write, and make error-test-fails two faulty copies of the RTL that put back release 2.0's logic. read_frame, clear_frame_alone, clear_both_frame_set and held_bank_write fail on release 2.0 at all eight seeds and pass on release 2.1, so signoff/pending is empty (doc/verification.rst, section ERROR around resets and clears).

Release 2.1's release run, signoff-12 (runs/signoff_12.rst), was made from a clean checkout of commit 42ce7f1 with the locked limits and the locked bench beside it and an empty build folder. `make signoff RECORD=--record THREADS=6` rebuilt the block to GDS in 4,526 s, and its sign-off part was stopped at its start, because eco/start.sha256 still held release 2.0's hash. Commit 24e4459 records the new hash, and its sign-off failed the crossing check on the reset crossings of shift mode, which commit a0e3f6b lists. `make signoff RECORD=--record THREADS=6` at a0e3f6b, in the same clone and build with no stage run again, gave SIGNOFF PASS for sru (29 passed) and for sru_1g1 (28 passed), with every project script passing and the start check matching, in 2,808 s. `signoff run --release` passed on both configurations (sru 30 passed, sru_1g1 29 passed, record 19 of 19 each, 1,707 s side by side), and `make handoff handoff-check-fails` wrote and checked the views (396 s). In the same build `make metal-eco-start-fails` stopped a copy of the database with one cell moved, `make metal-eco-refuses` refused all four bad edit lists, and `make port-paths-fails` saw the port paths script fail at 600 ps. The release commit holds the record that the run wrote. CI passed on a clean checkout of a0e3f6b in 997 s and of the record commit 955bbc3 in 975 s.

| figure | release 2.0 at 1.0 GHz (signoff-11) | release 2.0 at 1.1 GHz (signoff-11) | release 2.1 at 1.0 GHz (signoff-12) | release 2.1 at 1.1 GHz (signoff-12) |
| --- | --- | --- | --- | --- |
| setup WNS func, SS, TT, FF | +111.0, +235.1, +294.7 ps | +20.0, +144.1, +203.7 ps | +111.5, +233.8, +296.2 ps | +20.5, +142.8, +205.2 ps |
| setup WNS shift, SS, TT, FF | +644.6, +738.3, +784.1 ps | the same | +630.9, +723.5, +772.4 ps | the same |
| hold WNS func and shift, SS, TT, FF | +20.2, +14.3, +5.6 ps | the same | +15.7, +10.0, +5.2 ps | the same |
| port paths at SS: in_* to registers, in_ready, out_ready to registers, out_* | +125.4, +225.4, +275.4, +131.0 ps | +34.4, +134.4, +184.4, +40.0 ps | +150.5, +232.2, +186.1, +126.2 ps | +59.5, +141.2, +95.1, +35.2 ps |
| port paths, hold at FF: in_*, in_ready, out_ready, out_* | +36.3, +86.8, +18.4, +49.7 ps | the same | +27.5, +89.3, +43.4, +45.7 ps | the same |
| scan_en in shift mode: setup at SS, hold at FF (to registers and clock gates, to scan_out) | not timed | not timed | +5,126.4 and +4,506.8 ps, +65.4 and +96.4 ps | the same |
| power, TT, workload (estimate) | 67.98 mW | 74.37 mW | 68.26 mW | 74.67 mW |
| leakage, TT | 0.818 mW | 0.818 mW | 0.819 mW | the same |
| static IR drop, VDD and VSS (estimate) | 1.89%, 1.52% (5 mW per SRAM) | 2.07%, 1.67% (5.5 mW per SRAM) | 1.90%, 1.74% (5 mW per SRAM) | 2.08%, 1.91% (5.5 mW per SRAM) |
| cells after synthesis (sign-off count), at sign-off | 51,908, 55,873 | the same | 51,837, 56,129 | the same |
| spare cells | 1,547 in 91 clusters and 8 revision ties | the same | 1,581 in 93 clusters and 8 revision ties | the same |
| SLVT, LVT, RVT share | 1.3%, 18.9%, 79.9% | the same | 1.4%, 19.1%, 79.5% | the same |
| hold buffers (tree, global route, ECO) | 1,214 (994, 217, 3) | the same | 1,280 (1,147, 129, 4) | the same |
| core_clk insertion delay and skew (clock script, SS) | 318.0 ps, 46.9 ps | the same | 337.9 ps, 41.2 ps | the same |
| make signoff, six threads | 125 minutes for both grades | | 122 minutes for both grades | |

The ports keep their budgets in absolute terms, so at 909 ps each has 91 ps less inside the block than at 1.0 GHz. Threshold recovery spends every setup slack above 20 ps at 909 ps, so the 1.1 GHz grade ends at its margin and the 1.0 GHz grade has 91 ps more.

## Speed grades

The block is built for a core_clk period of 909 ps and signed off from one final database at both grades: signoff/sru.toml at 1.0 GHz, the mission's limits, and signoff/sru_1g1.toml at 1.1 GHz, which includes the locked 1.1 GHz limits and has its own design file (design_1g1.json) so that the workload for power runs at 909 ps. The functional constraints take the period as their one input (constraints/func.sdc), and the specification derives the 1.1 GHz budgets in section Speed grades. Outline, core, macro places and pin plan are release 1.2's, so the 32 placements at the top level take either grade unchanged, and the hand-off check compares the LEF's outline and pins with the floorplan that the floorplan check holds to those numbers.

Release 2.0 made the 1.1 GHz grade reachable (runs/trial_1g1.rst):

- The SK correction selects its operands one cycle ahead: [B]_q from the sequencer's next correction index, and r_i, the sign of alpha and q_i from the tag that the reducer's last stage takes next. No latency or schedule changes.
- out_valid, out_last and in_ready, which are their registers gated by the synchronized core reset, get a branch of the reset distribution of their own, a BUFx12f beside the synchronizer and another beside the gates.
- Placement repairs setup to 30 ps and repairs again after legalization. The tree and global routing repair to 10 ps.
- The port paths script fails on a negative slack and runs at both periods among the project's scripts, and make signoff checks the final database against eco/start.sha256, which holds its SHA-256.

Open or unchecked in release 2.1:

- The 1.1 GHz grade ends at its 20 ps margin at SS, since threshold recovery spends the slack above it at 909 ps.
- The core_clk insertion delay of 337.9 ps meets the cap of 350 ps by 12.1 ps, less than the 20 ps that the specification keeps under it. The tree's estimate ended at 330.5 ps.
- scan_en is buffered as a chain of twelve buffers that reaches its last loads about 2.25 ns after the pin at SS, and the slowest pin of the block is on it, 311.5 ps at a clock gate's SE pin against the kit's 320 ps. Its setup slack at the shift period is +5,126.4 ps, and no change of its buffering was tried.
- ID reads 0x5352_1430 as in release 2.0, so firmware cannot tell the two releases apart by ID.
- The plan's copies of the result tag and the correction index, kept from merging and counted in the netlist, were not made, because the one-cycle-ahead select took both classes off the critical paths. A kept wire does not stop this Yosys from merging equal flops, so copies would need another way to survive synthesis.
- The early select rests on the schedule: r and alpha of a coefficient are written at least 20 cycles before its corrections read them, and [B]_q and the moduli only by a reload. A checker bound to the RTL from tests/early checks every use of an early register in all twelve locked bench runs at both periods, and found no violation. Alpha's smallest write-to-read distance is 20 cycles, exactly the specification's minimum (doc/verification.rst). No proof covers the rule, and the netlists are not checked.
- The port branch of the reset tree uses strong buffers, and the router chose its layers. No layer range was set for its nets.
- The input stream's path from in_valid into the tile selection registers is the worst input path, +59.5 ps at 909 ps. In release 2.0 its net ran on M2 in the strip between the SRAMs and the die's north edge (runs/in_valid_path.rst), and the fix proposed there, an obstruction of M2 to M4 over that strip, was not made, since release 2.1 changes nothing but the corrections above. The layers of release 2.1's net were not read.
- make metal-eco-frozen-fails needs an edit list and a sign-off configuration, so it comes back with release 2.1's first metal change. make metal-eco-refuses and metal-eco-start-fails run on release 2.1's database.
- The global-route estimate of the SRAM clock pins was found later than extraction at FF in release 2.0 (runs/sram_clock.rst), and the hold buffers that it gave were kept. It was not measured again on release 2.1.
- The routed clock leaf nets also run on M2 and M3, since the clock layer range of global routing reaches only the trunk and branch nets (runs/in_valid_path.rst). Timing, slew and skew were signed off on that layout.
- The spare flops are not clock-gated.
- The clock script's clock-path slew branch has never run, because neither SDC sets set_max_transition -clock_path. Clock-pin slew is judged by the sign-off command (47.5 ps at TT against 60 ps).
- Paths through an SRAM, power and IR drop rest on the fakeram's typical-only view and on the specification's SRAM power, so they are estimates.
- No top level has been built, so the connection of the top grid to the block's M9 straps is untried.
- The locked limits plan 102,000 cells, looser than the specification's estimate of about 51,000.
- One mutant of 30, and 3 of 20 in control logic, survive the bench (doc/verification.rst).

## Earlier releases

Release 2.0 is commit 1afbd9f, whose sources are those of 97a55f6, signed off at both grades in run signoff-11 (runs/signoff_11.rst). It is rebuilt from a clean clone checked out at that commit with `make signoff RECORD=--record THREADS=6`, which checks its final database against that commit's eco/start.sha256 (cc9ed1bb...). The trace of its in_valid path and the global-route trial of an obstructed north strip (flow/port_path_trace.tcl, flow/net_layers.py, flow/north_strip_trial.tcl, runs/in_valid_path.rst) are not part of the build or CI, and ran at commit 89ffe07 on release 2.0's databases and release 1.3's.

Release 1.3 is commit 4f708f5, revision 1 of release 1.2 made in metal only, signed off in run signoff-9 (runs/signoff_9.rst, runs/rev1.rst). It is rebuilt from a clean clone checked out at that commit with `make signoff RECORD=--record THREADS=6`, which rebuilds release 1.2's database, checks it against that commit's eco/start.sha256 and applies the edit list. Its own tb/ and signoff/sru.limits.toml are the files locked at that release. The locked bench has since become revision 1's bench, so `signoff lock` in that checkout reports tb/sru_tb.sv as changed against the current locked files. Release 1.2 is commit 0ba2f28 (runs/signoff_8.rst), release 1.1 commit 6b3feb4 (runs/signoff_6.rst) and release 1.0 commit 250ebc6 (runs/signoff_4.rst), each rebuilt from its commit in the same way.

## Targets

Figures are those of release 2.1 from its release run signoff-12, the same database at both grades.

| target | limit | 1.0 GHz (signoff/sru.toml) | 1.1 GHz (signoff/sru_1g1.toml) |
| --- | --- | --- | --- |
| core_clk setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | +111.5 ps (extracted) | +20.5 ps (extracted) |
| hold at FF, 8 ps uncertainty | slack >= 0 in both modes | +5.2 ps at FF (func and shift), +15.7 ps at SS | the same |
| apb_clk, asynchronous to core_clk | 200 MHz | met, crossings check passed, worst APB input path +1,522.5 ps | the same |
| scan shift mode | 100 MHz on both clocks | setup +630.9 ps at SS, hold +5.2 ps at FF, with scan_en timed | the same |
| full scan | 16 chains | 15 x 519-520 flops on core_clk, 91 on apb_clk, spare flops included, every chain shifts on the routed netlist | the same |
| clock gating, synchronous resets | | clock gates from the RTL and their copies by position, no flop with an asynchronous reset | the same |
| core_clk insertion delay | 350 ps at most | 337.9 ps (clock script, SS, extracted) | the same |
| core_clk skew | 80 ps at most | 41.2 ps over every core_clk sink (clock script) | the same |
| input stream, west edge | 400 ps input and output delay | in_* to registers +150.5 ps, in_ready +232.2 ps (SS) | +59.5 ps, +141.2 ps |
| output stream, east edge | 500 ps input and output delay | out_ready +186.1 ps, out_* +126.2 ps (SS) | +95.1 ps, +35.2 ps |
| APB and scan, south edge | 2.5 ns input and output delay on apb_clk | APB inputs +1,522.5 ps, outputs +2,004.8 ps (SS, func); scan_en to registers and clock gates +5,126.4 ps at SS and +65.4 ps hold at FF, scan_en to scan_out +4,506.8 and +96.4 ps, scan_in +7,265.9 and +21.4 ps, scan_out +7,284.9 and +47.2 ps (shift) | the same |
| clock pin | southwest corner | core_clk on M5 at x = 5.148 um of the south edge | the same |
| outline | 1.5:1, long side west to east, 54% at first floorplan, fixed at RTL freeze | 213.84 x 142.56 um, 30,485 um², core 209.52 x 138.24 um from committed numbers, 53.6% at the floorplan, locked goal met | the same |
| layers | signals M1 to M7, power M8 and M9 | signals within M1 to M7 (routing check), grid to M9; clock trunk and branch nets on M4 to M7 under their rule, leaf nets left to the router | the same |
| static IR drop | 3% per rail | 1.90% VDD, 1.74% VSS at 5 mW per SRAM (estimate) | 2.08% VDD, 1.91% VSS at 5.5 mW per SRAM (estimate) |
| SLVT share | 32% of cells at most | 1.4% of 56,129 cells | the same |
| cells | about 51,000 | 51,837 after synthesis at LANES 4, 56,129 at sign-off with 1,581 spares and 8 revision ties | the same |
| results bit-exact to the model | every beat | 12 of 12 bench runs pass on the RTL and both netlists | 12 of 12, workload at 909 ps |
| throughput | one coefficient per 48 cycles with 4 lanes | 48 cycles x 4 lanes = 192 lane-cycles | the same, 43.6 ns per coefficient |
| stop after out_ready falls | three beats at most | at most three, checked after every fall | the same |
| stall | only APB, synchronizer, port and skid registers run | 637 flops not held, all of those kinds (stall script) | the same |
| DRC, LVS | no class of marker beyond a stock block's | 0 markers outside the stock classes, LVS clean | the same |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | written and checked: LEF outline 213.84 x 142.56 um and all 384 signal pins at the pin plan, Liberty in func and in shift mode with the arcs of scan_en, func.sdc and shift.sdc | func_1g1.sdc, checked with the rest |

## Layout of the repository

| folder | contents |
| --- | --- |
| doc/ | specification, interface manual, design review, verification, integration notes |
| rtl/ | SystemVerilog, one module per file |
| model/ | reference model in Python, its self-test, the vector generator |
| tb/ | self-checking top-level bench; models of the kit's ICG and SRAM for the project's own simulations |
| tests/ | generated vectors (cases/), unit benches, four-state and scan shift simulations, the early select check of the correction (early/), deliberate faults (faults/) |
| constraints/ | func.sdc, whose one input is the core_clk period, and shift.sdc |
| flow/ | Yosys and OpenROAD scripts by stage, the project's checks |
| signoff/ | sign-off configurations of both grades, their shared part and the locked limits |
| eco/ | SHA-256 of the released final database, edit lists that the metal-only ECO stage must refuse |
| runs/ | run table, run records, pictures |

## Tools and tests

The project needs the installed `signoff` command, which is its sign-off, together with Yosys (with read_slang), OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout's Python module and the ASAP7 platform under `$FLOW_HOME/platforms/asap7`.

The test command is `make ci`. It checks that design_1g1.json is what make writes from design.json, runs the model's self-test, the unit benches, the four-state reset simulation, `signoff run signoff/sru.toml --only lock,design,bench,coverage,mutants`, `signoff run signoff/sru_1g1.toml --only lock,design,bench`, the flow through detailed placement at 909 ps with its checks (unconstrained endpoints, SDC names, macros, supplies), the floorplan and scan check and its failing copy, the stall script and its failing copy, the scan shift simulation, `signoff run --early` on the placed database with both configurations, and `make bench-checks`: the early select check on all twelve locked bench runs at 1,000 ps and at 909 ps, the ERROR bench and the smoke bench, the early select check failing on its two faults, and the ERROR bench failing on four faulty copies of the RTL.

`make place` builds the placed database in build/sru/ and `make final` the routed database and GDS; every stage reruns when the content of its inputs changes. The block is built at the 1.1 GHz grade's period (CORE_CLK_PS = 909), and the release's stages run at six threads whatever THREADS says, so that a rebuild gives the released database bit for bit. The last repair is an ECO stage on the routed database (flow/eco.tcl). On the extracted parasitics it repairs slew and capacitance with 10% to spare, repairs setup to 20 ps, puts a hold buffer before each endpoint under 5 ps, and routes the touched nets again. The stage after it (flow/vt.tcl) moves cells off the critical paths to a slower threshold of the same footprint, which needs no routing. `make signoff` builds the GDS, runs the sign-off command on every check in both modes with signoff/sru.toml (1.0 GHz) and then signoff/sru_1g1.toml (1.1 GHz), and beside them the project's own scripts (scan shift, four-state run, stall script, clock script, port paths script at both periods and in shift mode, floorplan, spare and SLVT check, and the checks of make bench-checks), and last compares the final database with eco/start.sha256. It fails when any part fails and runs outside CI. `make handoff` writes the views for the top level (GDS, abstract LEF, netlist, SPEF, Liberty at SS, TT and FF in func mode and in shift mode, func.sdc at 1.0 GHz, func_1g1.sdc at 1.1 GHz and shift.sdc) into build/sru/handoff/ and checks them against the floorplan, as doc/integration.rst describes. `make picture` draws the routed block. Flat timing across a hierarchy has nothing to judge in this single flat level. The clock script reads clock-path slew only where an SDC sets set_max_transition -clock_path, and neither SDC does, so that part of it has not run; clock-pin slew is judged by the sign-off command.
