Lautaret-SRU interface
======================

This manual gives what is seen at the ports and registers of sru, fully enough to verify the block from. The function and the frame schedule are in the specification (doc/spec.rst).

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - core_clk
     - in
     - 1
     -
     - core clock, 1.0 GHz, or 1.1 GHz in the faster grade
   * - core_rst_n
     - in
     - 1
     - async
     - core reset, active low
   * - in_valid, in_last
     - in
     - 1
     - core_clk
     - input stream valid, last beat of a tile
   * - in_data
     - in
     - 128
     - core_clk
     - four 32-bit slots, a residue in bits 27:0 of each; bits 31:28 are ignored
   * - in_ready
     - out
     - 1
     - core_clk
     - input stream ready
   * - out_valid, out_last
     - out
     - 1
     - core_clk
     - output stream valid, last beat of a tile
   * - out_data
     - out
     - 128
     - core_clk
     - four 32-bit slots, a result in bits 27:0 of each, bits 31:28 zero
   * - out_ready
     - in
     - 1
     - core_clk
     - output stop signal
   * - apb_clk
     - in
     - 1
     -
     - APB clock, 200 MHz, asynchronous to core_clk
   * - apb_rst_n
     - in
     - 1
     - async
     - APB reset, active low
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1
     - apb_clk
     - APB4
   * - apb_paddr
     - in
     - 12
     - apb_clk
     - byte address; bits 1:0 are ignored
   * - apb_pwdata, apb_pstrb
     - in
     - 32, 4
     - apb_clk
     - write data, byte strobes
   * - apb_prdata
     - out
     - 32
     - apb_clk
     - read data, zero unless a read completes without error
   * - apb_pready, apb_pslverr
     - out
     - 1
     - apb_clk
     - transfer done, error
   * - scan_en
     - in
     - 1
     -
     - 0 in functional mode, 1 in scan shift
   * - scan_in, scan_out
     - in, out
     - 16
     - test clocks
     - scan chains; scan_out is low while scan_en is low

Input stream
------------

A beat moves in every cycle in which in_valid and in_ready are both high. in_ready comes from a register and is forced low in every cycle in which the core is in reset. It is low until SELECT holds a valid selection, and low while no input buffer is free. Once the first beat of a tile is accepted, in_ready stays high until the tile's last beat has been accepted, so a tile is never cut by the block.

A tile has 16·(nq + na) beats of the selection that was in SELECT when its first beat was accepted. Beat 16·r + g carries residue r of coefficients 4g to 4g+3, coefficient 4g + s in slot s (bits 32s+27:32s). Residues 0 to nq−1 are those of q_0 to q_{nq−1}, and residue nq + m is that of m_m. in_last is expected on the last beat. A beat with in_last high before the last beat, or the last beat with in_last low, sets ERROR.FRAME and changes nothing else: the tile still ends by the count. Residues at or above their modulus are accepted and computed as the specification's steps give.

Output stream
-------------

Every cycle in which out_valid is high is a transfer; there is no ready handshake on the beat. out_ready is a stop signal: out_valid is high in at most three cycles from and including the first cycle in which out_ready is low, and then stays low until out_ready is high again. After out_ready rises, the first beat appears no earlier than the third cycle after the first cycle in which out_ready is high. The receiver must therefore accept three beats after it lowers out_ready.

An output tile has 16·nq beats of its tile's own nq. Beat 16·i + g carries out_i of coefficients 4g to 4g+3, coefficient 4g + s in slot s, with bits 31:28 of each slot zero. out_last is high on the last beat of each tile, and low whenever out_valid is low. Tiles leave in the order in which they arrived.

out_data is defined only in cycles in which out_valid is high, apart from bits 31:28 of each slot, which are always zero. From a core reset until the first beat after it, bits 27:0 of each slot are undefined.

Registers
---------

APB4 with byte addresses. A transfer completes in the cycle in which apb_pready is high, and apb_prdata and apb_pslverr are zero and low in every other cycle. Counting the setup cycle as the first, accesses to ID and accesses that end with PSLVERR before reaching the core (unmapped offsets, writes to ID or STATUS, partial strobes on SELECT or BANK_CMD, any core-side register while the core is in reset) complete in the third apb_clk cycle. Every other register lives in the core_clk domain and is reached through the crossing, so its accesses complete in the sixth or seventh apb_clk cycle. SELECT fields and the in-use rule are checked on the core side, in the core cycle that takes the request, and STATUS is sampled in that cycle.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ID
     - RO
     - see contents
     - bits 31:16 0x5352, bits 15:12 REVISION, bits 11:8 LANES, bits 7:0 the frame length in cycles: 0x5352_1430 with four lanes and revision 1, 0x5352_0430 with four lanes and revision 0, 0x5352_0340 with three lanes and revision 0
   * - 0x004
     - SELECT
     - RW
     - 0x0000_0000
     - bit 0 BANK, bits 2:1 SET (0 to 2), bits 6:4 NQ (1 to 7), bits 11:8 NA (2 to 8), bit 31 VALID (read only)
   * - 0x008
     - STATUS
     - RO
     - 0x0000_0000
     - bit 0 BUSY, bit 1 BANK0_IN_USE, bit 2 BANK1_IN_USE, bit 3 CHANGE_PENDING, bit 4 ACTIVE_BANK, bits 6:5 ACTIVE_SET, bit 7 STALL; other bits read 0
   * - 0x00C
     - ERROR
     - W1C
     - 0x0000_0000
     - bit 0 FRAME, bit 1 NO_SELECTION (revision 1)
   * - 0x010
     - BANK_CMD
     - RW
     - 0x0000_0000
     - bits 7:0 WORD, bit 8 BANK, bit 16 WRITE; a write starts the command
   * - 0x020 to 0x02C
     - BANK_DATA0 to BANK_DATA3
     - RW
     - 0x0000_0000 after a core reset, which also blocks BANK_CMD writes until BANK_DATA is loaded
     - one 128-bit bank word, BANK_DATA0 in bits 31:0

Field meanings:

- ID.REVISION is the metal revision of the layout. Each of its bits is set by a tie cell that a metal-only change can move to the tie of the other value beside it, so it counts changes made after the base layers were released. Release 1.2 reads 0, and revision 1, the metal-only change of release 1.3 on release 1.2's base layers, reads 1. Release 2.0 has new base layers with revision 1's function in them and reads 1, so its ID is 0x5352_1430 at both speed grades. Release 2.1 has new base layers again and reads 1 as well. Both grades have the same ports, registers, function and port timing in cycles.
- SELECT.VALID is cleared by a core reset and set by every SELECT write that completes without error. While VALID is 0, SELECT names no bank. A SELECT write with SET above 2, NQ of 0, or NA outside 2 to 8 ends with PSLVERR and changes nothing. A SELECT write completes only after the core side has taken it, so it applies to every tile whose first beat is accepted after the write completes. A tile whose first beat is being accepted while the write is in flight takes either the old or the new value, never a mix.
- STATUS.BUSY is high while any input buffer is being filled or is full, any coefficient is in the pipeline, or any output buffer holds data. BANKn_IN_USE follows the in-use rule of the specification. CHANGE_PENDING is high while a tile being filled, waiting in an input buffer or in any stage up to the correction carries a selection (bank, set, nq, na) other than SELECT's. ACTIVE_BANK and ACTIVE_SET name the loaded reducer tables. STALL is stall_q.
- ERROR.FRAME is set by a framing error of the input stream and cleared by writing 1 to it. A framing error counts in the core cycle in which its beat is accepted, and a framing error in the same core cycle as the clear wins. A read of ERROR returns both flags as they stand at the start of the core cycle in which the core side takes the read, so it shows every set of an earlier core cycle and none of that cycle.
- ERROR.NO_SELECTION (revision 1) is set at the end of every core cycle in which in_valid is high, SELECT.VALID is 0 and the core is out of reset, so it tells firmware why a tensor unit that offers beats sees in_ready low. It is cleared by a write of ERROR with apb_pstrb[0] high and bit 1 of the write data high, and a set in the same core cycle as the clear wins, as for FRAME. Each bit of ERROR is cleared alone: a write with only bit 0 high leaves NO_SELECTION as it is, and a write with only bit 1 high leaves FRAME as it is. A core reset clears both bits. ERROR reads {30'b0, NO_SELECTION, FRAME}. In revision 0, bit 1 reads 0 and writes to it are ignored.
- BANK_CMD: writing it starts one access to word WORD of bank BANK. With WRITE = 1 the four BANK_DATA registers are written to that word; with WRITE = 0 the word is read into BANK_DATA. If the bank is in use the write ends with PSLVERR, the SRAM and BANK_DATA are unchanged, and BANK_CMD keeps the new value. After a core reset, a write with WRITE = 1 ends with PSLVERR and has no effect, BANK_CMD included, until a byte of BANK_DATA has been written or a word has been read into it. Reading BANK_CMD returns the last value written, with undefined bits zero. SELECT reads back its fields and VALID, other bits zero; VALID is ignored on write.

Write rules: the byte strobes select the bytes written in BANK_DATA0 to BANK_DATA3 and in ERROR. apb_pstrb is ignored on reads. A read with strobes other than 0000 returns the register and changes nothing. A write to SELECT or BANK_CMD with apb_pstrb other than 1111 ends with PSLVERR and has no effect. A write to ID or STATUS, and any access to an offset not in the table, ends with PSLVERR. Any access to a core-side register while the core is in reset ends with PSLVERR. A read that ends with PSLVERR returns zero.

Parameter sets are loaded by firmware word by word: BANK_DATA0 to 3, then BANK_CMD with WRITE = 1, for each of words 85·s to 85·s + 84 of set s. The image is given in the specification.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - bank loader and the lanes on one constant bank
     - cannot meet: the loader rejects every access to a bank in use with PSLVERR, and the SRAM is untouched
   * - SELECT write against tiles in flight
     - each tile keeps the selection latched at its first beat; the write applies to later tiles, whose first one reloads the tables
   * - SELECT write against a tile's first beat in the same cycle on the core side
     - the tile keeps the old selection, the next tile is the first after the write and reloads, and the write completes normally
   * - firmware selects bank 1 while bank 0 runs, then loads bank 0
     - bank 0 stays in use, and loads fail with PSLVERR, until every tile latched with bank 0 has finished. A tile holds its bank until the end of the frame in which its coefficient 63 is corrected, at most one frame after the tile's first output beat
   * - core reset against an APB access in the crossing
     - the access ends with PSLVERR, or completes with its true data if the acknowledge was captured first; never with cleared data and no error
   * - APB reset against an access in the crossing
     - a write takes effect completely or not at all; the APB side starts no new request until the core side's acknowledge has fallen. A transfer that the master holds across the reset is served again after it. Every write but a BANK_CMD write with WRITE = 1 has the same effect when served twice. When a core reset came with the APB reset, that write ends with PSLVERR because BANK_DATA was cleared, and the word keeps its old value, or holds the new one if the core side wrote it before its internal reset
   * - core reset and the output stream
     - out_valid is low from the first cycle of the internal reset; a tile that was leaving is cut and lost
   * - core reset and the input stream
     - in_ready is low from the first cycle of the internal reset; a partly received tile is lost, and the sender must start again with the first beat of a tile

Resets
------

core_rst_n and apb_rst_n are active low and asynchronous at the pins, and each must stay low for at least 8 apb_clk cycles (40 ns) with both clocks running. The internal reset of a domain starts two to three of its own cycles after the pin falls and ends two to three cycles after the pin rises. A domain is in reset only while its internal reset lasts. In the core cycles between core_rst_n falling and the internal reset, in_valid still sets NO_SELECTION while SELECT.VALID is 0, and the internal reset clears it again. In the first core cycle after the internal reset, in_valid sets the flag as in any later cycle. The reset values are those in the register table. A core reset alone clears SELECT, ERROR, BANK_CMD, BANK_DATA, both input and both output buffers and the pipeline, and leaves the constant banks' SRAM contents as they were, although firmware must write SELECT again before the next tile and BANK_DATA before the next BANK_CMD write. An APB reset alone leaves the core side, SELECT and the banks unchanged. The first access after an APB reset ends is accepted normally. After a core reset ends, the APB side sees the core leave reset through its synchronizer, so an access to a core-side register that starts within four apb_clk cycles of core_rst_n rising may still end with PSLVERR and no effect; later accesses are served normally. When both resets end together, the same holds for an access that starts within four apb_clk cycles of the pins rising. A BANK_CMD write that a core reset interrupts takes effect completely or not at all.
