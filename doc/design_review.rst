Design review
=============

The plan was reviewed against the requirements before design work, with only the requirements and the plan as input. Each row gives the case that failed, its severity, the change to the plan and the test or run that covers it. Rows S1 to S5 came from a second reading of the plan. The specification that resolved them changes the architecture (the centered count and its correction product), so it was reviewed again in the same way, which gave rows T1 to T9. The reset rule of release 1.1, which removes the reset from datapath registers, was reviewed in the same way against the specification and the RTL, which gave rows U1 and U2; no case was found in which an unreset register reaches a port, a valid bit, a clock-gate enable, an SRAM control or an error flag. The plan of release 1.2 (a fixed floorplan, spare cells, a metal-programmable revision field and a rehearsed metal-only ECO) was read against the flow and the sign-off command's documentation, for faults that would stop a stage or fail a check, which gave rows E1 to E5. The plan of release 1.3 (revision 1, a functional metal-only change on release 1.2's base layers, signed off in full with its own configuration) was read once in the same way against the flow, the project's scripts and the sign-off command's documentation, for faults that would fail a check or sign off the wrong layout, which gave rows F1 to F5. The plan of release 2.0 (a 1.1 GHz grade on new base layers in release 1.2's outline and pins, revision 1 folded into the RTL, one database signed off at both grades) was read once against the RTL, the flow, the project's scripts, the run records and the sign-off command's documentation, for faults that would fail a check or leave the grade unreachable, which gave rows G1 to G6. Rows whose cover is a bench run name the run as it stands in design.json.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - row
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - [B]_{q_i} kept in Montgomery form like the other constants. With x = 1, nq = 7 and na = 8 the count is 2, and out_0 comes out as 30,816,842 instead of q_0 − 4, so every output with a nonzero count is wrong.
     - serious
     - Superseded by S1: the correction now multiplies |k| by [B]_{q_i} in a lane-width product and reduces it, so [B]_{q_i} is stored in Montgomery form on purpose, as MB_i, and the model builds the image from the same rule.
     - model self-test against Python integers; bench run bfv; every run compares with the model
   * - R2
     - The plan stated the result as floor(t·x/Q). The fast conversion adds u·Q with u from 0 to nq − 1, so x = 1 gives q_i − 4 where the exact floor is 0, and a model or bench written from the stated function fails almost everywhere.
     - serious
     - The specification states the result as [floor(t·x/Q) − u]_{q_i} with u defined by the conversion, and the model computes exactly the specified steps.
     - model self-test (u bounded by 0 and nq − 1 against Python integers); every bench run
   * - R3
     - A register at the read port west of u_obuf0 and another in the east column give four beats after out_ready falls.
     - serious
     - One output register after either buffer's rd_out, in the east column: the registered out_ready, the SRAM read and the output register make three beats.
     - bench runs backpressure and workload count the beats after every fall of out_ready on both output buffers
   * - R4
     - A stall on a missing next tile freezes the last coefficients of the current tile, so a single tile never leaves, and an upstream that waits for it deadlocks.
     - serious
     - A frame with no coefficient to start leaves phase V empty and the coefficients in flight run on. The stall is raised only when the output buffer to be filled is not yet drained.
     - bench run starve (one tile, then no input)
   * - R5
     - Firmware selects bank 1 while bank 0 runs, takes bank 0 for idle and loads it. The single-port macro serves the loader's write in place of the lanes' read, and results go wrong with no error.
     - serious
     - The loader rejects with PSLVERR, and leaves the SRAM untouched, every access to a bank in use (see S3 for the rule). STATUS shows which banks are in use.
     - bench run bankguard
   * - R6
     - A set change that takes effect at the next tile boundary after it reaches core_clk computes tile k or k + 1 with the wrong set, depending on when the write lands, and flags a valid tile for the wrong beat count.
     - serious
     - The selection is latched at each tile's first beat and travels with the tile. A SELECT write completes only after the core side has taken it. Drain and reload happen between tiles with different selections.
     - bench run alternate (SELECT writes at random times)
   * - R7
     - The internal reset asserts two cycles after core_rst_n falls, while in_ready still comes from a register loaded before, so one beat is accepted while the logic is in reset. apb_pready behaves alike.
     - minor
     - in_ready and apb_pready are forced low by the synchronized reset of their own domain.
     - bench runs reset_core and reset_apb, with in_valid and an APB access held across the reset and a new access in the first cycle after it
   * - R8
     - Compute registers sit behind ICGs and the port, loader and synchronizer registers do not. An ICGx1 adds 46 to 75 ps at the slow corner, plus the leaf spread, against the 80 ps skew limit.
     - serious
     - The tree is balanced across clock gates, and the skew script reports gated and ungated sinks apart.
     - clock-tree run and the project's skew and latency script (not yet run)
   * - R9
     - Four lanes need about 1,490 um² before repair and the tree, 93% of the area under the constant-bank pair, and 100 to 115% after.
     - moderate
     - The lanes are spread along the south strip from x = 56 to 146 um, each constant register nearest the banks.
     - placement run, density map and layout picture in runs/
   * - R10
     - The throughput target leaves no margin, and a run that includes a set change measures 48.09 cycles per coefficient.
     - minor
     - The workload measures cycles per coefficient between tile boundaries in steady state over tiles of one set, and the cost of a set change is stated apart.
     - bench run workload (FIGURE cycles_per_coefficient, FIGURE lanes)
   * - R11
     - The core's center lies on u_cbank1, so a clock trunk that ends there has no row for its last buffer.
     - minor
     - The trunk ends in the south strip near x = 98 um, y = 44 um, and branches run north through the broadcast and reducer zones.
     - clock-tree run and layout picture (not yet run)
   * - S1
     - The plan's count of four bits holds only for |y| < B. A BFV product with n = 4096 and t = 257 gives y of about 1,370·Q, far beyond B < 128·Q. With y = 1000·B every w_j and r_i is zero and the count is −1000 mod m_sk, but the plan subtracted only its low four bits times [B]_{q_i}. A model written from the same steps agrees, so no test would fail.
     - serious
     - The count is centered in (−m_sk/2, m_sk/2), and |k|·[B]_{q_i} is formed by a 27 by 28-bit product in the correction unit and reduced by the Montgomery reducer in slots where no lane ends a sum, then subtracted or added by sign. The result is exact for |y| up to ((m_sk − 1)/2 − (na − 1))·B.
     - model self-test (y = 1000·B and bounds); bench run bfv (counts of 16 and more, both signs)
   * - S2
     - Firmware runs tile T1 on bank 0, set 0, selects bank 1, reloads bank 0, set 0 with new moduli and selects it again. T2 carries the same selection as T1, so a reload only on a changed selection leaves the old moduli in the reducer.
     - serious
     - Every tile latched first after a SELECT write or a core reset forces a reload, whatever the value.
     - bench run alternate (select, reload, select again)
   * - S3
     - T1 runs on bank 0, T2 is queued with bank 1, and firmware then selects bank 0 again. A comparison of the selected bank with the computing bank shows bank 1 idle, and a load of it corrupts T2.
     - serious
     - A bank is in use while SELECT names it or any tile being filled, queued, computed or reloaded from refers to it. The loader rejects accesses to a bank in use.
     - bench runs alternate and bankguard
   * - S4
     - A core reset alone returns the core's copy of the selection to its default, while the APB side still shows the old one, so the next tile runs with the wrong constants and no error.
     - serious
     - SELECT has a single copy, in the core_clk domain, with a VALID bit that a core reset clears. in_ready stays low until firmware writes SELECT. An APB reset leaves it as it was, and reads return the core's register.
     - bench run reset_core
   * - S5
     - A core reset lands after the core has raised the acknowledge with read data but before the APB side sees its reset flag. The reset clears the read-data register, and the APB side completes the read with zeros and no error.
     - serious
     - The crossing's payload registers have no reset, and each reset must last at least 8 apb_clk cycles, so an acknowledge that was captured completes with its own data, and one that was not is aborted with PSLVERR.
     - bench run reset_min (both resets at minimum length in every cycle of a transfer)
   * - T1
     - The kit's fakeram model ORs each write into the old word, so the third tile through an input buffer reads as tile 1 OR tile 3 and constant loads leave X in zero bits.
     - serious
     - The project's simulations use an SRAM model that overwrites; the sign-off command corrects the kit's model itself.
     - every bench run (three or more tiles per buffer in workload and backpressure)
   * - T2
     - The function is floor(t·x/Q) − u rather than the plain floor of the requirements: with nq = 2 and u = 1 a result of 0 comes out as q_i − 1.
     - moderate
     - None. The error u of the fast conversion is part of BEHZ and the plan states the function with it (R2); an exact floor would need a further conversion.
     - model self-test (u between 0 and nq − 1)
   * - T3
     - The release point of an input buffer was not defined. With nq = 1 and na = 2, phase W of coefficient 63 reads words 31 and 47 one frame after its last V, while a refill released after V would write them.
     - moderate
     - The buffer is released at the end of the frame in which phase W of coefficient 63 reads its last word.
     - bench runs workload and backpressure (back-to-back tiles), minmax (nq = 1)
   * - T4
     - With SELECT moved to bank B after bank A's tiles finished, A is free, but a rule that gives the active bank to the sequencer drops the loader's write to A with no error.
     - moderate
     - The sequencer drives a bank only while the pipeline or a reload uses it; otherwise the loader owns it.
     - bench runs alternate and bankguard
   * - T5
     - A stall that starts with a read in flight reissues the next address and loses the held one.
     - moderate
     - The stall starts only in the idle slots at the end of a frame, where no read is in flight.
     - bench run backpressure (long out_ready lows stall the pipeline)
   * - T6
     - After a core reset the APB side sees the reset flag for up to three more apb_clk cycles, so the "first access after the reset" ends with PSLVERR.
     - moderate
     - The interface manual allows PSLVERR with no effect for accesses that start within four apb_clk cycles of core_rst_n rising.
     - bench runs reset_core and reset_min
   * - T7
     - With three lanes, the result of lane 2 in the last W pass (m = 8) and in the last A and R pass (o = 8) would write y_0 and r_0 through a three-bit index.
     - minor
     - Results of lanes without a result are dropped (no destination).
     - bench runs with LANES = 3 (trial synthesis only; the bench runs the chosen LANES)
   * - T8
     - The cost of a set change was given for four lanes only.
     - minor
     - The specification gives three frames for both, 144 cycles with four lanes and 192 with three.
     - none needed
   * - T9
     - The scan swap adds 0.073 um² a flop, so utilization after it is about two points above 54%.
     - minor
     - The 54% is defined at the first floorplan, before the swap.
     - floorplan check in CI
   * - U1
     - With LANES = 3 a tile takes 4,096 cycles, so the four-state run's wait of 4,000 cycles for in_ready ends before the second tile is taken, and the run fails on the check, not on the design.
     - minor
     - The four-state run's waits scale with the frame length.
     - four-state run (both lane counts on copies of the package)
   * - U2
     - The specification said that a broadcast of w_j with j ≥ na − 1 is forced to zero, but the RTL broadcasts the store entry there, which after the reset rule may never have been written.
     - minor
     - The specification says that every constant meeting such a w_j is zero, so the value broadcast does not matter.
     - bench on RTL from random register values; four-state run
   * - E1
     - A spare flop with its clock tied stops flow/stitch.tcl, which traces every scan flop's clock to a clock port. A plain DFF spare fails the floorplan and scan check (every flop a scan flop), a scan flop off the chains fails it too (each on exactly one chain), and a dont_touch flop stops the tree builder.
     - serious
     - Spare flops are SDFHx1 on core_clk (apb_clk beside the APB registers) with D tied, inserted after global placement and before stitching, stitched into the chains, and marked dont_touch only after the tree.
     - floorplan and scan check, scan shift simulation and stall script of run signoff-8
   * - E2
     - The threshold stage picks an untimed LVT or SLVT spare in its first band, and swapMaster on a dont_touch cell stops it. The ECO cannot connect a dont_touch spare, and global_connect skips dont_touch cells, so the grid check fails.
     - serious
     - Spares are RVT and the threshold stage leaves every dont_touch cell out. Supplies are connected before dont_touch is set. The metal-only ECO lifts dont_touch only on the cells that its edit list names and sets it again.
     - threshold stage and grid check of run signoff-8; rehearsal-1
   * - E3
     - ID is a package constant, so synthesis folds bits 15:12 into the read logic and leaves no net for a metal change, and the tie repair of global placement replaces any tie that is left.
     - serious
     - The field comes from four tie cells behind the wrapper sru_revision, marked dont_touch before the tie repair, each with a tie of the other value placed beside it.
     - locked bench (ID reads revision 0) in run signoff-8; rehearsal-1 sets revision 1 in metal (equiv and rtl against the patched RTL)
   * - E4
     - An ECO that extracts before it writes the GDS loses the router's patches, because extraction drops them from the database in memory, and routing and DRC then fail for a reason unrelated to the edit.
     - serious
     - The metal-only ECO writes the database and the DEF, streams the GDS from the DEF, and extracts in a session of its own.
     - routing, DRC and LVS of rehearsal-1
   * - E5
     - The locked bench checks revision 0, and four checks run it (bench, gatesim, coverage, mutants), while the rtl check compares with the RTL of the design file. A rehearsal that only leaves out bench still fails, and a change made in rtl/ breaks the release.
     - serious
     - The RTL change is a patch applied to a copy, and the rehearsal has its own sign-off configuration (design file and files.synth on the copy, its own [frozen]) that names its checks with --only and leaves out the four that run the bench. The rehearsal showed that power and ir run the bench's workload too, and goals reads the bench's figures, so they are left out as well, with record, which holds the release's figures.
     - rehearsal-1 (power, ir, goals and record failed there, as the row now says) and its rerun rehearsal-2; their record
   * - F1
     - The four-state run, the stall script and the unit benches read design.json and rtl/ by path, so they pass on release 1.2's RTL and never see revision 1. Pointed at the patched copy, the four-state and APB benches fail the ID read (they expect the package's ID_VALUE with revision 0) and the stall script files the new register under a unit name that it does not allow.
     - serious
     - The scripts take the design file (release 1.2's by default) and run on the patched copy too. The RTL patch also sets ID_VALUE's revision bits to 1, which the register logic does not read, and the stall script maps the new register to its RTL name.
     - project scripts on revision 1 in make signoff of run signoff-9
   * - F2
     - Editing flow/final.tcl (to share its view writing) or building at the Makefile's default of eight threads rebuilds a start database that is not release 1.2's. A check of only the cells that the edit list names passes, and [frozen] then compares revision 1 with that rebuild, so metal would be signed off on base layers that differ from the released ones.
     - serious
     - Release 1.2's scripts stay as they are, its stages run at six threads whatever THREADS says, and eco/start.sha256 holds the release database's SHA-256, on which make stops before the ECO stage, shown once on a copy with one cell moved.
     - start database check of run signoff-9 and make metal-eco-start-fails (runs/rev1.rst)
   * - F3
     - A bound on nets_rerouted equal to the edit list's nets fails goals, since the detailed router also moves neighbours (rehearsal-1 touched 13 nets and counted 15), and the count moves with the ECO stage's thread count.
     - serious
     - The bound is the list's 25 nets plus 10 for neighbours, and the ECO stage runs at four threads whatever THREADS says.
     - goals of sru_rev1 in run signoff-9
   * - F4
     - Every run of the patched bench reads ID first, so on release 1.2's RTL it fails at the ID read before any ERROR check, which proves nothing about NO_SELECTION, and the mutant draw seldom falls on a few new lines.
     - minor
     - A [[fault]] in eco/sru_rev1.toml removes the set of NO_SELECTION from the patched RTL and must fail bench at every sign-off.
     - faults of sru_rev1 in run signoff-9
   * - F5
     - Moving the mutants and coverage of revision 1 out of CI leaves the newest bench without them on every landing.
     - minor
     - CI runs lock, design and bench on release 1.2's configuration and lock, design, bench, coverage and mutants on revision 1's.
     - CI
   * - G1
     - out_valid and out_last are their registers gated by the synchronized core reset, so the out_* path that has +53.6 ps at 1.0 GHz runs from core_rst_n_sync through the reset tree to the east pins and has about -37.4 ps at 909 ps. An output register at the edge does not touch it, and registering the gated output costs a cycle, so a fourth beat follows a fall of out_ready and out_valid stays high one cycle into reset, both against the interface manual and the locked bench.
     - serious
     - No register is added. The port gates of out_valid, out_last and in_ready (about +61 ps at 1.0 GHz) get a branch of the reset distribution of their own, a BUFx12f beside the synchronizer and another beside the gates.
     - port paths script at 909 ps in run signoff-11 (out_* +40.0 ps, in_ready +134.4 ps) and timing of sru_1g1 in the same run
   * - G2
     - Both configurations read design.json, whose core_clk is 1.0 ns, and the workload runs at that period. The power check needs the workload within 1% of the SDC's period, so power and IR drop fail on sru_1g1 (909 ps SDC, 1,000 ps workload), or on sru if the file is set to 0.909 ns.
     - serious
     - sru_1g1 has its own design file, design_1g1.json, with the same sources and core_clk at 0.909 ns, written by make from design.json and compared with it in CI, which also runs design and bench on it.
     - power and ir of sru_1g1 in run signoff-11 (74.37 mW, VDD 2.07%); CI
   * - G3
     - The stall script takes the one flop whose name holds "stall" and stops on two, and copies named otherwise leave their registers reported as not held. synth -flatten and opt merge equal flops unless they are kept, so RTL copies of the result tag or the broadcast words can come back as one flop with the old fan-out.
     - serious
     - stall_q stays one register. The result tag and the correction index are not copied: the correction selects its operands one cycle ahead instead, which takes the tag's and the index's fan-out off the critical paths and adds no second register with the same input.
     - stall script of run signoff-11 (637 flops not held, all allowed); runs/trial_1g1.rst
   * - G4
     - An exit at placement within 5% of 909 ps accepts -45 ps, and this flow has lost about 30 ps from placement to extraction (release 1.0: +55.6 ps placed, +24.6 ps extracted), so the routed block lands near -70 ps, no better than release 1.2 unchanged (+20.2 - 91 ps).
     - moderate
     - The placement trials aim at +30 ps at 909 ps, and RTL freeze comes when the first full pass shows extracted setup of at least 0 before the ECO stage's repair.
     - runs/trial_1g1.rst (+33.9 ps at trial 3, +43.2 ps in the first full pass); run signoff-10 (+40.7 ps extracted before the ECO stage)
   * - G5
     - A tb/pending row for a locked bench check that a latency change breaks leaves both configurations open, since they share the bench and --release allows nothing open.
     - moderate
     - No RTL change may break a locked bench check, and none of release 2.0 changes a latency.
     - bench and --release of both configurations in run signoff-11
   * - G6
     - Removing revision 1's files removes eco/start.sha256, which metal-eco-refuses needs through its start rule, and metal-eco-start-fails then rejects every database and tests nothing. metal-eco-frozen-fails needs revision 1's edit list and configuration.
     - minor
     - eco/start.sha256 holds release 2.0's final database hash from a six-thread build, which make signoff checks. The refusal and start targets run on it, and the frozen target waits for release 2.0's first metal change, as the README says.
     - start check, metal-eco-start-fails and metal-eco-refuses in run signoff-11
