# Lautaret-SRU

Lautaret-SRU is the BFV scale-and-round unit of the FHE accelerator, placed 32 times in the cluster. Each tensor-product coefficient arrives in RNS over the ciphertext base Q and the auxiliary base Bsk, four residues per 128-bit beat, and leaves in Q scaled by t/Q, computed with the fast base conversion of BEHZ and a centered Shenoy-Kumaresan correction. Four multiply-accumulate lanes and a pipelined Montgomery reducer complete one coefficient every 48 cycles. The block is one flat ASAP7 macro with 55,873 placed cells, 1,547 of them spares, and six fakeram_256x128 SRAMs (input buffers, constant banks and output buffers), configured over APB. The block to hand off is release 2.0, one layout signed off at two speed grades, core_clk at 1.0 GHz and at 1.1 GHz, with the function of release 1.3's revision 1 in its base layers and the outline and pins of release 1.2.

![routed layout of release 2.0, cells coloured by the unit that they serve, spare cells in black, SRAMs named, pins marked on the die edge](runs/signoff_11_final.png)

The picture shows the routed block of release 2.0 from its release run signoff-11. Every cell is coloured by the unit that it serves, found from its hierarchy or from the registers that its logic feeds (runs/picture_units.rst), and 0.1% of the cells belong to no unit. The spare clusters are the short black rows spread over the core. The six SRAMs stand against the north edge with their pin edges marked dark. The four lanes fill the south, the reducer the east below the output buffers and a band under the constant banks, and the SK correction lies between the reducer and the lanes and beside u_obuf0. The input stream pins are high on the west edge, the output stream pins in the middle of the east edge, and the APB, reset and scan pins and core_clk along the south edge.

## Release 2.0

Release 2.0 has new base layers. Revision 1's flag ERROR.NO_SELECTION is part of the RTL, and ID reads 0x5352_1430 (doc/interface.rst). The block is built for a core_clk period of 909 ps and signed off from one final database at both grades: signoff/sru.toml at 1.0 GHz, the mission's limits, and signoff/sru_1g1.toml at 1.1 GHz, which includes the locked 1.1 GHz limits and has its own design file (design_1g1.json) so that the workload for power runs at 909 ps. The functional constraints take the period as their one input (constraints/func.sdc), and the specification derives the 1.1 GHz budgets in section Speed grades. Outline, core, macro places and pin plan are release 1.2's, so the 32 placements at the top level take either grade unchanged, and the hand-off check compares the LEF's outline and pins with the floorplan that the floorplan check holds to those numbers.

What changed for 1.1 GHz (runs/trial_1g1.rst):

- The SK correction selects its operands one cycle ahead: [B]_q from the sequencer's next correction index, and r_i, the sign of alpha and q_i from the tag that the reducer's last stage takes next. At 909 ps the two selects had been the worst classes at placement, +3.2 ps from corr_index and +9.7 ps from result_tag, and the change adds 82 flops. No latency or schedule changes.
- out_valid, out_last and in_ready, which are their registers gated by the synchronized core reset, get a branch of the reset distribution of their own, a BUFx12f beside the synchronizer and another beside the gates. The out_* path to the pins went from -37.5 ps at 909 ps in release 1.3 to +40.0 ps.
- Placement repairs setup to 30 ps and repairs again after legalization, which had cost a trial 22.6 ps. The tree and global routing repair to 10 ps.
- The port paths script fails on a negative slack and runs at both periods among the project's scripts, and make signoff checks the final database against eco/start.sha256, which holds its SHA-256.

Release 2.0's release run, signoff-11 (runs/signoff_11.rst), was made from a clean checkout of commit 97a55f6 with the locked limits and the locked bench beside it and an empty build folder. `make signoff RECORD=--record THREADS=6` rebuilt the block to GDS in 4,506 s with the SHA-256 of the first full pass signoff-10 (cc9ed1bb...), and gave SIGNOFF PASS for sru (29 passed) and for sru_1g1 (28 passed), with every project script passing and the start check matching. Its first attempt stopped with SIGNOFF ERROR on files that signoff-10's stopped sign-off had left in the folder, and after those were removed make signoff ran again on the same build, with no stage run again. `signoff run --release` passed on both configurations (sru 30 passed, sru_1g1 29 passed, record 19 of 19 each, 1,412 s side by side), and `make handoff handoff-check-fails` wrote and checked the views (306 s). In the same build `make metal-eco-start-fails` stopped a copy of the database with one cell moved, `make metal-eco-refuses` refused all four bad edit lists, and `make port-paths-fails` saw the port paths script fail at 600 ps. The release commit holds the record that the run wrote. CI passed on a clean checkout of the record commit 1afbd9f in 864 s (and of 2e0df8d, the same CI steps, in 963 s).

| figure | release 1.3 at 1.0 GHz (signoff-9) | release 2.0 at 1.0 GHz (signoff-11) | release 2.0 at 1.1 GHz (signoff-11) |
| --- | --- | --- | --- |
| setup WNS func, SS, TT, FF | +20.2, +171.4, +241.2 ps | +111.0, +235.1, +294.7 ps | +20.0, +144.1, +203.7 ps |
| setup WNS shift, SS, TT, FF | +643.7, +735.0, +781.4 ps | +644.6, +738.3, +784.1 ps | the same |
| hold WNS func and shift, SS, TT, FF | +20.3, +11.9, +5.6 ps | +20.2, +14.3, +5.6 ps | the same |
| port paths at SS: in_* to registers, in_ready, out_ready to registers, out_* | +197.9, +152.0, +210.1, +53.5 ps (+106.9, +61.0, +119.1, -37.5 ps at 909 ps) | +125.4, +225.4, +275.4, +131.0 ps | +34.4, +134.4, +184.4, +40.0 ps |
| port paths, hold at FF: in_*, in_ready, out_ready, out_* | +16.1, +78.8, +44.0, +50.0 ps | +36.3, +86.8, +18.4, +49.7 ps | the same |
| power, TT, workload (estimate) | 68.065 mW | 67.98 mW | 74.37 mW |
| leakage, TT | 0.820 mW | 0.818 mW | 0.818 mW |
| static IR drop, VDD and VSS (estimate) | 2.50%, 1.55% (5 mW per SRAM) | 1.89%, 1.52% (5 mW per SRAM) | 2.07%, 1.67% (5.5 mW per SRAM) |
| cells after synthesis (sign-off count), at sign-off | 51,908, 56,488 | 51,908, 55,873 | the same |
| spare cells | 1,640 in 96 clusters, 11 used by revision 1 | 1,547 in 91 clusters and 8 revision ties, none used | the same |
| SLVT, LVT, RVT share | 1.5%, 18.7%, 79.8% | 1.3%, 18.9%, 79.9% | the same |
| hold buffers (tree, global route, ECO) | 1,445 (1,064, 377, 4) | 1,214 (994, 217, 3) | the same |
| core_clk insertion delay and skew (clock script, SS) | 309.5 ps, 35.3 ps | 318.0 ps, 46.9 ps | the same |
| make signoff, six threads | 143 minutes for both revisions | 125 minutes for both grades | |

The ports keep their budgets in absolute terms, so at 909 ps each has 91 ps less inside the block than at 1.0 GHz, and the table gives each grade's figure on the same layout. Threshold recovery spends every setup slack above 20 ps at 909 ps, so the 1.1 GHz grade ends at its margin and the 1.0 GHz grade has 91 ps more. Insertion delay and skew are the same at both grades, 32.0 ps and 33.1 ps under their caps of 350 ps and 80 ps.

The early select check, the bench of ERROR around resets and clears and the trace of the in_valid path were added after the release run, on the released design, by commits 379012e (tests/error), cbcf742 (tests/early) and 9464019 (runs/in_valid_path.rst), and make ci and make signoff run the checks from commit 81d594a (make bench-checks). rtl/, constraints/, the stages' inputs, the sign-off configurations and eco/start.sha256 are those of release 2.0, so its figures above are still those of signoff-11. The early select check passes every locked bench run at both periods, and the ERROR bench finds one case in which release 2.0 is not correct (below, runs/bench_checks.rst). With that case listed in signoff/pending, `signoff run --release` still gives SIGNOFF PASS at both grades on the release build.

Open or unchecked in release 2.0:

- The 1.1 GHz grade ends at its 20 ps margin at SS, since threshold recovery spends the slack above it at 909 ps.
- The plan's copies of the result tag and the correction index, kept from merging and counted in the netlist, were not made, because the one-cycle-ahead select took both classes off the critical paths. A kept wire does not stop this Yosys from merging equal flops, so copies would need another way to survive synthesis.
- The early select rests on the schedule: r and alpha of a coefficient are written at least 20 cycles before its corrections read them, and [B]_q and the moduli only by a reload. A checker bound to the RTL from tests/early checks every use of an early register in all twelve locked bench runs at both periods, and found no violation. Alpha's smallest write-to-read distance is 20 cycles, exactly the specification's minimum (doc/verification.rst). No proof covers the rule, and the netlists are not checked.
- The port branch of the reset tree uses strong buffers, and the router chose its layers. No layer range was set for its nets.
- The input stream's path from in_valid into the tile selection registers has +34.4 ps at 909 ps, 72.5 ps less than on release 1.3's block (runs/in_valid_path.rst). 53.4 ps of the loss come from in_valid's net, which runs 62.9 um on M2 in the strip between the SRAMs and the die's north edge, and 30.3 ps from the clock tree. The next base layers should obstruct M2 to M4 over that strip, which gained 39.3 ps at global route in a trial on release 2.0's tree database. Release 2.0 keeps its layers.
- make metal-eco-frozen-fails needs an edit list and a sign-off configuration, so it comes back with release 2.0's first metal change. make metal-eco-refuses and metal-eco-start-fails run on release 2.0's database.
- The global-route estimate of the SRAM clock pins is 40.7 to 44.0 ps later than extraction at FF, but the register clock pins are 32.0 ps late in the same estimate, so only 2 of global routing's 217 hold buffers serve SRAM inputs (runs/sram_clock.rst). They were kept.
- Release 2.0 is not correct at either grade in one case of ERROR.FRAME. A beat with in_last early, accepted one core cycle before the cycle in which a clear of FRAME reaches the core side, leaves FRAME set, because the loader sees the framing error one cycle after the beat. The interface manual counts a framing error in the cycle in which its beat is accepted, so the clear must remove it, and the bench of tests/error expects that. The two failing cases are listed misses in signoff/pending (error-resets), and their fix, in the RTL or in the manual's rule, is a release of its own. The other nine cases of ERROR around resets and clears pass (doc/verification.rst), and the workload gives NO_SELECTION no activity.
- The routed clock leaf nets also run on M2 and M3, since the clock layer range of global routing reached only the trunk and branch nets (runs/in_valid_path.rst). Timing, slew and skew were signed off on that layout.
- The spare flops are not clock-gated. The VDD drop is no longer at their leaf buffer (runs/signoff_11.rst).
- The clock script's clock-path slew branch has never run, because neither SDC sets set_max_transition -clock_path. Clock-pin slew is judged by the sign-off command (56.2 ps at TT against 60 ps).
- Paths through an SRAM, power and IR drop rest on the fakeram's typical-only view and on the specification's SRAM power, so they are estimates.
- No top level has been built, so the connection of the top grid to the block's M9 straps is untried.
- The locked limits plan 102,000 cells, looser than the specification's estimate of about 51,000.
- One mutant of 30, and 3 of 20 in control logic, survive the bench (doc/verification.rst).

## Earlier releases

Release 1.3 is commit 4f708f5, revision 1 of release 1.2 made in metal only, signed off in run signoff-9 (runs/signoff_9.rst, runs/rev1.rst). It is rebuilt from a clean clone checked out at that commit with `make signoff RECORD=--record THREADS=6`, which rebuilds release 1.2's database, checks it against that commit's eco/start.sha256 and applies the edit list. Its own tb/ and signoff/sru.limits.toml are the files locked at that release. The locked bench has since become revision 1's bench, so `signoff lock` in that checkout reports tb/sru_tb.sv as changed against the current locked files. Release 1.2 is commit 0ba2f28 (runs/signoff_8.rst), release 1.1 commit 6b3feb4 (runs/signoff_6.rst) and release 1.0 commit 250ebc6 (runs/signoff_4.rst), each rebuilt from its commit in the same way.

## Targets

Figures are those of release 2.0 from its release run signoff-11, the same database at both grades.

| target | limit | 1.0 GHz (signoff/sru.toml) | 1.1 GHz (signoff/sru_1g1.toml) |
| --- | --- | --- | --- |
| core_clk setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | slack >= 0 | +111.0 ps (extracted) | +20.0 ps (extracted) |
| hold at FF, 8 ps uncertainty | slack >= 0 in both modes | +5.6 ps at FF (func and shift), +20.2 ps at SS | the same |
| apb_clk, asynchronous to core_clk | 200 MHz | met, crossings check passed, worst APB input path +1,682.3 ps | the same |
| scan shift mode | 100 MHz on both clocks | setup +644.6 ps at SS, hold +5.6 ps at FF | the same |
| full scan | 16 chains | 15 x 519-520 flops on core_clk, 91 on apb_clk, spare flops included, every chain shifts on the routed netlist | the same |
| clock gating, synchronous resets | | clock gates from the RTL and their copies by position, no flop with an asynchronous reset | the same |
| core_clk insertion delay | 350 ps at most | 318.0 ps (clock script, SS, extracted) | the same |
| core_clk skew | 80 ps at most | 46.9 ps over every core_clk sink (clock script) | the same |
| input stream, west edge | 400 ps input and output delay | in_* to registers +125.4 ps, in_ready +225.4 ps (SS) | +34.4 ps, +134.4 ps |
| output stream, east edge | 500 ps input and output delay | out_ready +275.4 ps, out_* +131.0 ps (SS) | +184.4 ps, +40.0 ps |
| APB and scan, south edge | 2.5 ns input and output delay on apb_clk | APB inputs +1,682.3 ps, outputs +1,980.6 ps (SS) | the same |
| clock pin | southwest corner | core_clk on M5 at x = 5.148 um of the south edge | the same |
| outline | 1.5:1, long side west to east, 54% at first floorplan, fixed at RTL freeze | 213.84 x 142.56 um, 30,485 um², core 209.52 x 138.24 um from committed numbers, 53.6% at the floorplan, locked goal met | the same |
| layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7, clock trunk and branches on M4 to M7 and leaf nets also on M2 and M3, grid to M9 | the same |
| static IR drop | 3% per rail | 1.89% VDD, 1.52% VSS at 5 mW per SRAM (estimate) | 2.07% VDD, 1.67% VSS at 5.5 mW per SRAM (estimate) |
| SLVT share | 32% of cells at most | 1.3% of 55,873 cells | the same |
| cells | about 51,000 | 51,908 after synthesis at LANES 4, 55,873 at sign-off with 1,547 spares and 8 revision ties | the same |
| results bit-exact to the model | every beat | 12 of 12 bench runs pass on the RTL and both netlists | 12 of 12, workload at 909 ps |
| throughput | one coefficient per 48 cycles with 4 lanes | 48 cycles x 4 lanes = 192 lane-cycles | the same, 43.6 ns per coefficient |
| stop after out_ready falls | three beats at most | at most three, checked after every fall | the same |
| stall | only APB, synchronizer, port and skid registers run | 637 flops not held, all of those kinds (stall script) | the same |
| DRC, LVS | no class of marker beyond a stock block's | 0 markers outside the stock classes, LVS clean | the same |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | written and checked: LEF outline 213.84 x 142.56 um and all 384 signal pins at the pin plan, func.sdc and shift.sdc | func_1g1.sdc, checked with the rest |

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

The test command is `make ci`. It checks that design_1g1.json is what make writes from design.json, runs the model's self-test, the unit benches, the four-state reset simulation, `signoff run signoff/sru.toml --only lock,design,bench,coverage,mutants`, `signoff run signoff/sru_1g1.toml --only lock,design,bench`, the flow through detailed placement at 909 ps with its checks (unconstrained endpoints, SDC names, macros, supplies), the floorplan and scan check and its failing copy, the stall script and its failing copy, the scan shift simulation, `signoff run --early` on the placed database with both configurations, and `make bench-checks`: the early select check on all twelve locked bench runs at 1,000 ps and at 909 ps, the ERROR bench and the smoke bench, and the first two failing on their faults.

`make place` builds the placed database in build/sru/ and `make final` the routed database and GDS; every stage reruns when the content of its inputs changes. The block is built at the 1.1 GHz grade's period (CORE_CLK_PS = 909), and the release's stages run at six threads whatever THREADS says, so that a rebuild gives the released database bit for bit. The last repair is an ECO stage on the routed database (flow/eco.tcl). On the extracted parasitics it repairs slew and capacitance with 10% to spare, repairs setup to 20 ps, puts a hold buffer before each endpoint under 5 ps, and routes the touched nets again. The stage after it (flow/vt.tcl) moves cells off the critical paths to a slower threshold of the same footprint, which needs no routing. `make signoff` builds the GDS, runs the sign-off command on every check in both modes with signoff/sru.toml (1.0 GHz) and then signoff/sru_1g1.toml (1.1 GHz), and beside them the project's own scripts (scan shift, four-state run, stall script, clock script, port paths script at both periods, floorplan, spare and SLVT check, and the checks of make bench-checks), and last compares the final database with eco/start.sha256. It fails when any part fails and runs outside CI. `make handoff` writes the views for the top level (GDS, abstract LEF, netlist, SPEF, Liberty at SS, TT and FF, func.sdc at 1.0 GHz, func_1g1.sdc at 1.1 GHz and shift.sdc) into build/sru/handoff/ and checks them against the floorplan, as doc/integration.rst describes. `make picture` draws the routed block. Flat timing across a hierarchy has nothing to judge in this single flat level. The clock script reads clock-path slew only where an SDC sets set_max_transition -clock_path, and neither SDC does, so that part of it has not run; clock-pin slew is judged by the sign-off command.
