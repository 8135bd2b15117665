Verification
============

The reference model (model/sru_model.py) computes the specified steps with explicit Montgomery reductions on the constants that it reads back from the constant bank image. Its self-test compares the result with Python integers over the bound of u and of the centered count, and checks that an image with [B]_{q_i} in the wrong form is caught. The vector generator writes the images and seven streams of tiles into tests/cases.

The self-checking top-level bench (tb/sru_tb.sv) was written from this specification and the model's vectors, apart from the RTL. Every run compares every output beat and out_last with the model, in order, and checks the protocol rules of the interface manual in every cycle: at most three beats after out_ready falls, in_ready never falling inside a tile, the outputs during internal resets, apb_prdata outside completions, and scan_out low.

.. list-table::
   :header-rows: 1

   * - run
     - what it drives
   * - workload
     - eight tiles of the largest set back to back; prints cycles per coefficient (steady state between tile boundaries) and the lane count
   * - backpressure, seed 1
     - random out_ready lows, long enough to stall the pipeline, and random input gaps
   * - starve
     - one tile, then no input
   * - minmax
     - the smallest and the largest set in turn
   * - alternate, seed 2
     - sets and banks alternating between tiles, SELECT writes at random times, reload and select again, a queued tile's bank
   * - bankguard
     - loader accesses to banks in use during traffic
   * - reset_core, reset_apb
     - each reset alone in mid-traffic, with in_valid and an APB access held across it, and an access in the first cycle after it
   * - reset_min, seed 3
     - both resets at their minimum length, alone and together, from a random state, at every cycle of an APB read and write
   * - malformed
     - in_last early and late, residues at or above their modulus, every APB error response, reset values, a BANK_DATA read with strobes set
   * - bfv
     - signed coefficients with counts of 16 and more of both signs, and edge values

From release 2.0 the locked bench is revision 1's bench of release 1.3, written from the interface manual's text on ERROR.NO_SELECTION and ID.REVISION by someone other than the author of the RTL change. Every run expects ID 0x5352_1430. reset_core expects ERROR to read 2 after its core reset, because it holds in_valid across the reset while SELECT is cleared. The run that it adds is the twelfth:

.. list-table::
   :header-rows: 1

   * - run
     - what it drives
   * - no_selection
     - in_valid before any selection, with ERROR reading 2; clears of bit 1 alone, of bit 0 alone and of both, a clear while the set condition holds, a clear of bit 1 with apb_pstrb[0] low, a core reset with an ERROR read in the first APB cycle after core_rst_n rises, and then NO_SELECTION staying clear with a valid selection while a framing error sets FRAME

The [[fault]] of signoff/sru.toml removes the set of NO_SELECTION from the RTL and must fail bench at every sign-off. Both grades run the same twelve runs, sru with the workload at 1,000 ps and sru_1g1 at 909 ps (design_1g1.json), so that power and IR drop of each grade rest on a workload at its own period.

Unit benches (tests/unit) cover the lane, the reducer, the correction and the APB side with random vectors against independent arithmetic, including stalls and resets at random phases. The correction bench drives the next tag and the next correction index from which the unit selects its operands one cycle ahead, and derives the current ones from them as the reducer and the sequencer do. Its random stream keeps the schedule's rule that no r or alpha entry is written at the edge at which a correction selects it and no [B]_q word at the edge at which an issue selects it, and reaches those cases at one edge of distance; without the rule the bench fails. With +early_write it writes entries at the edge of their early read instead, for the early select check below. The reducer bench checks that its next tag and valid bit are what its last stage takes. The lane, reducer and correction benches compare a value only once it has been written since the last reset, since the reset rule leaves datapath registers undefined until then. Three deliberate faults of the RTL (the loop clear removed, a wrong table entry, the alpha sign inverted) still fail them. The APB bench drives the bank loader's in_valid at random between transfers and as a one-cycle pulse in the core cycle of an ERROR write, and checks every ERROR read against a reference of NO_SELECTION kept in every core cycle. Its reference refuses a BANK_CMD write with WRITE = 1 until BANK_DATA has been loaded since the core reset, and its reset rounds, with both resets among them, accept PSLVERR or the true data but never a write of cleared data without an error. The smoke bench (tests/unit/run_sru_smoke.sh, run by make bench-checks) checks both bits of ERROR, and its min_plain run offers 20 beats before the first selection and expects ERROR to read 2. tests/scan shifts a pattern through every scan chain of a netlist written from the database. flow/stall_check.py proves for every flop of the synthesized netlist whether stall_q holds it.

Early select check
------------------

The SK correction loads [B]_q, r_i, the sign of alpha and q_i into registers one cycle before it uses them (specification, section Speed grades). tests/early/sru_early_select_check.sv is bound into sru from outside the RTL, so the design file, synthesis and the netlist do not change, and follows those registers at every core_clk edge. At each use (an issue of the correction product, or a reducer result with the P tag) it checks that the register holds what release 1.3's select of the current correction index or result tag reads from the table or store in that cycle, that it was loaded at the previous enabled edge for the same index or tag, and that no write reached the entry from that load up to the use. A write at the use edge itself is allowed, since the current select reads the value before it. At each early read the check measures the core_clk cycles since the entry's last write, and less than the specification's 20 cycles is a violation. Writes are taken from the enables of the [B]_q, alpha and r registers and of the reducer's modulus table. Every violation is an error, and each run ends with one summary line. A run in which no operand is used fails.

``make early-select`` builds the locked bench with the checker in Verilator and runs all twelve of its runs as the sign-off command's bench check does, and ``make early-select DESIGN_JSON=design_1g1.json`` runs them again at 909 ps. A run passes when its last line is BENCH PASS, no error is printed and the summary shows at least one use and no violation. ``make bench-checks`` runs all 24 from one build (``tests/early/run.sh --also design_1g1.json``, which refuses a design file whose sources or bench differ), and CI and make signoff run it. In the CI run on a clean checkout of commit 81d594a all 24 runs passed:

.. list-table::
   :header-rows: 1

   * - run
     - uses, [B]_q and tag
   * - workload, backpressure seed 1
     - 3,584 and 3,584 each
   * - starve
     - 384 and 384
   * - minmax
     - 1,088 and 1,088
   * - alternate, seed 2
     - 7,232 and 7,232
   * - bankguard
     - 2,624 and 2,624
   * - reset_core
     - 1,792 and 1,792
   * - reset_apb, bfv
     - 2,240 and 2,240 each
   * - reset_min, seed 3
     - 448 and 448 at 1,000 ps, 640 and 640 at 909 ps
   * - malformed
     - 3,136 and 3,136
   * - no_selection
     - 256 and 256

The smallest distances from a write to an early read were the same in every run at both periods: 165 cycles for [B]_q, 20 for alpha, 27 for r (30 in starve, reset_min and no_selection) and 182 for the moduli. Alpha meets the rule with no margin, so a schedule change of one cycle would break it.

``make early-select-fails`` shows three faults that the checker must catch. Two are copies of the RTL made with patches in tests/faults, one whose early registers take the current tag and one whose [B]_q register takes the current correction index. Each fails the workload run on the checker's own message (``correct_r r[0][0]: holds 42b2fd6, the store holds 4a38c6c`` and ``mb_selected mb[1]: read early for index 0``). The third is the correction's unit bench with the checker bound (tests/early/run_unit.sh), whose normal stream passes with the distance limit set to one cycle, because that stream writes entries one edge before their reads, and whose +early_write stream fails with ``correct_negative alpha[0]: written at cycle 380, read early at cycle 380``.

The check does not cover whether the r and alpha writes themselves are correct, the rule that [B]_q and the moduli change only by a reload, the netlists (the bind uses RTL names), or any stimulus other than the locked bench and the unit bench. Reloads in the locked bench always stand 165 cycles or more before a correction, so their margin is not explored. The use conditions are those of the RTL's capture enables, so a wrong enable in the RTL itself would not be seen. In the unit bench the moduli are driven between clock edges rather than written, so they are checked by value only.

ERROR around resets and clears
------------------------------

tests/error/run.sh builds sru with a bench of its own (tests/error/sru_error_tb.sv) and runs fourteen cases of ERROR and of BANK_CMD around resets, clears and reads, all with in_valid high and SELECT.VALID low unless FRAME is set. Each case starts from Verilator's random register contents at eight seeds, whose core_clk phases against apb_clk are spread over the core period, and every reset lasts 8 apb_clk cycles, the interface manual's minimum.

.. list-table::
   :header-rows: 1

   * - case
     - what it drives and expects
   * - reset_entry
     - in_valid in the cycles between core_rst_n falling and the internal reset; the loader's flag is set there and ERROR reads 0 after the reset
   * - reset_last_cycle, reset_first_cycle
     - in_valid in the last cycle of the internal reset (ERROR reads 0) and in the first cycle after it (ERROR reads 2)
   * - clear_selection_alone, clear_both_selection_set
     - a write of 2 and of 3 against a set of NO_SELECTION; the set wins in the clearing cycle
   * - clear_frame_alone, clear_both_frame_set
     - a write of 1 and of 3 against a beat with in_last early; the set wins in the clearing cycle, and a framing error before it is cleared
   * - read_frame, read_selection
     - a read of ERROR against one beat with in_last early, and against one in_valid pulse with no selection; the read returns a set of any earlier core cycle and not one of its own cycle or later
   * - held_bank_write
     - a BANK_CMD write to bank 1 held by the master across both resets, pulled low together 0.7 ns to 35.7 ns after the first edge of the access phase in steps of 1 ns; after each, the word is read back and must hold the new data if the write ended OKAY, and the old data, or the new data if the core side wrote it before its internal reset, if it ended with PSLVERR
   * - apb_reset_keeps_flag
     - an APB reset alone with NO_SELECTION and then both bits set; ERROR keeps them
   * - first_read_apb_reset
     - a read of ERROR in the first apb_clk cycle after an APB reset alone, which must end OKAY with ERROR 2
   * - first_read_core_reset, first_read_both_resets
     - the same read after a core reset alone and after both together, which may end with PSLVERR and zero data or OKAY with ERROR 2, and a read twelve apb_clk cycles later, which must end OKAY with ERROR 2

In the four clear cases the ERROR write, and in the two read cases the ERROR read, is swept over nine core cycles so that the set moves around the cycle in which the access reaches the core side. The bench finds that cycle from the crossing's request and counts a point as a same-cycle hit when the set lands in it, and every run hits it twice. The read cases also fail when no point falls before or after it. In held_bank_write the bench reads the loader's SRAM enable to tell whether the core side wrote the word before its internal reset. The internal reset's start and end are found from the reset synchronizer. Outcomes are judged by what ERROR reads, and only reset_entry also checks the loader's flag before the internal reset clears it.

A case that fails can be listed under the key error-resets in signoff/pending, with the failure text that every failure of its runs must hold, and the runner then prints it as MISS. A listed case that passes, or a row that names no case or quotes no text, fails the runner. No case is listed.

``make error-test`` runs the bench (112 of 112 runs passed among the project's scripts of make signoff in run signoff-12, runs/signoff_12.rst). ``make error-test-fails`` runs it on four copies of the RTL, each with one patch from tests/faults: the loader without the set of NO_SELECTION, the loader whose clear wins over that set, the input port registering its framing error, and the loader without the guard of BANK_CMD writes. It passes only when reset_first_cycle, clear_selection_alone and clear_both_selection_set fail on the first two, read_frame, clear_frame_alone and clear_both_frame_set on the third, and held_bank_write on the fourth. The last two copies are release 2.0's logic, on which those four cases fail at every seed. In the first-read cases a served read after a core reset alone, and PSLVERR after both resets together, were never seen, because the reset pins always move 100 ps after an apb_clk edge. Verilator's random start is two-state, so unknown values are left to the four-state run.

Four-state run
--------------

tests/fourstate/run.sh simulates the whole block in Icarus from unknown register contents. After both resets the bench reads every register of the register table, loads the middle parameter set into bank 0 through BANK_DATA and BANK_CMD, and sends three tiles of the model's vectors with out_ready low. Both output buffers fill and the third tile stalls the pipeline. Once STATUS reads STALL, out_ready is raised, the 144 output beats are compared with the vectors, and every register is read again. The middle set leaves outputs 3 to 6 and the extended bases above 4 unused, so their stores and table entries are never loaded. Sampling starts at the fourth clock edge of reset, and no sampled signal may be unknown in any cycle:

.. list-table::
   :header-rows: 1

   * - signals
     - sampled
     - count with four lanes
   * - in_ready, out_valid, out_last, scan_out
     - mid-cycle of core_clk
     - 4, in each of six phases
   * - apb_pready, apb_pslverr
     - mid-cycle of apb_clk
     - 2, in each of six phases
   * - out_data
     - while out_valid is high
     - 1, in each of six phases
   * - apb_prdata
     - while apb_pready is high
     - 1, in each of six phases
   * - read data and PSLVERR of ID, SELECT, STATUS, ERROR, BANK_CMD and BANK_DATA0 to 3
     - each read after reset (against the reset values) and after the traffic (against the written values)
     - 9 registers
   * - enable of every sru_clock_gate
     - each rising edge of its clock
     - 103
   * - ce and we of every sru_sram, and addr while ce is high
     - each rising edge of its clock
     - 6 of each
   * - valid, last, clear, tag, state and count registers listed in tests/fourstate/registers.list
     - mid-cycle of the clock named for them, a register given with a valid only while that valid is high
     - 121

The clock-gate, SRAM and register probes are generated by tests/fourstate/probes.py from the elaborated hierarchy before every run, so a new instance of a listed module is checked without an edit. The data registers of the lanes, reducer, correction, broadcast and output stage are not probed. Their unknowns must not reach any of the signals above.

Two substitutes in the simulated RTL are needed for Icarus 13. They are made at run time in build/checks/fourstate, and the run fails if an edit finds nothing to change.

- Icarus evaluates a comparison with an enum inside a port expression to x, so the destination decode of the broadcast's v and y store gates is made in two continuous assignments of a copy of sru_broadcast.sv.
- The per-bit drivers of sru_adder make a traffic cycle take about 20 ms, so the run uses tests/fourstate/sru_adder_model.sv, a procedural form of the same prefix equations. Its sums, unknown bits included, are compared with those of rtl/sru_adder.sv for 200 random vectors at every width that the design uses.

.. list-table::
   :header-rows: 1

   * - run
     - expected outcome
   * - reset
     - passes
   * - skip_reset (+skip_reset, both reset pins held high)
     - fails on unknown outputs from the reset phase on
   * - unreset (a copy of sru_in_port.sv without the reset of tile_full)
     - fails and names dut.u_in_port.tile_full
   * - adder model (against rtl/sru_adder.sv)
     - gives identical sums

Every run's log is kept under build/checks/fourstate. A run that does not compile, times out after 120 s or prints no summary counts as failed.

Mutants
-------

The sign-off command's draw catches 29 of 30 mutants and 17 of 20 in control logic in run signoff-12 of release 2.1 (runs/signoff_12.rst) and run signoff-11 of release 2.0, at both grades, as in run signoff-7 of release 1.2, run signoff-6 of release 1.1 and run signoff-3 of release 1.0. The survivors are the same four, numbered 15, 95, 104 and 109 in releases 1.1, 1.2, 2.0 and 2.1 (15, 94, 103 and 108 in release 1.0) because the reset rule changed the RTL ahead of them. The strobed read of BANK_DATA in the malformed run, added for the survivor that wrote BANK_DATA on reads, now kills that mutant. Each of the four survivors was traced through the RTL, and none can be seen at the ports under stimulus that the interface manual allows:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no legal stimulus shows it
   * - clock of the v store gate of parity 0, entry 5, inverted
     - the entry is then loaded half a cycle early with the same value; the parity split means that phase W never reads the half that phase V writes in that frame
   * - staging enable of output 4, slot 2, without the stall and valid terms
     - the extra loads repeat the last correction output, which is then overwritten by the coefficient's own output 4 before the group is written
   * - staging enable of output 6, slot 1, inverted
     - with seven outputs the last load of the frame is output 6 itself; the register is not loaded again before its use
   * - reset of the sequencer's reducer control pipeline lost
     - a legal reset lasts at least 38 core cycles, far longer than the seven stages, and the invalid entries left in the pipeline differ only in tag bits that the reducer does not load
