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

Unit benches (tests/unit) cover the lane, the reducer, the correction and the APB side with random vectors against independent arithmetic, including stalls and resets at random phases. The correction bench drives the next tag and the next correction index from which the unit selects its operands one cycle ahead, and derives the current ones from them as the reducer and the sequencer do. Its random stream keeps the schedule's rule that no r or alpha entry is written at the edge at which a correction selects it and no [B]_q word at the edge at which an issue selects it, and reaches those cases at one edge of distance; without the rule the bench fails. The reducer bench checks that its next tag and valid bit are what its last stage takes. The lane, reducer and correction benches compare a value only once it has been written since the last reset, since the reset rule leaves datapath registers undefined until then. Three deliberate faults of the RTL (the loop clear removed, a wrong table entry, the alpha sign inverted) still fail them. tests/scan shifts a pattern through every scan chain of a netlist written from the database. flow/stall_check.py proves for every flop of the synthesized netlist whether stall_q holds it.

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

The sign-off command's draw catches 29 of 30 mutants and 17 of 20 in control logic in run signoff-11 of release 2.0 (runs/signoff_11.rst), at both grades, as in run signoff-7 of release 1.2, run signoff-6 of release 1.1 and run signoff-3 of release 1.0. The survivors are the same four, numbered 15, 95, 104 and 109 in releases 1.1, 1.2 and 2.0 (15, 94, 103 and 108 in release 1.0) because the reset rule changed the RTL ahead of them. The strobed read of BANK_DATA in the malformed run, added for the survivor that wrote BANK_DATA on reads, now kills that mutant. Each of the four survivors was traced through the RTL, and none can be seen at the ports under stimulus that the interface manual allows:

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
