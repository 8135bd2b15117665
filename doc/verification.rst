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

Unit benches (tests/unit) cover the lane, the reducer, the correction and the APB side with random vectors against independent arithmetic, including stalls and resets at random phases. tests/fourstate runs the whole block in Icarus from unknown register contents and checks that no control output is unknown from the fourth clock edge of reset on. tests/scan shifts a pattern through every scan chain of a netlist written from the database. flow/stall_check.py proves for every flop of the synthesized netlist whether stall_q holds it.

Mutants
-------

The sign-off command's draw catches 29 of 30 mutants and 17 of 20 in control logic in run signoff-3, on commit 86a2221 (runs/signoff_3.rst). The strobed read of BANK_DATA in the malformed run, added for the survivor that wrote BANK_DATA on reads, now kills that mutant. Each of the four survivors was traced through the RTL, and none can be seen at the ports under stimulus that the interface manual allows:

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
