Lautaret-SRU specification
==========================

Lautaret-SRU is the BFV scale-and-round unit of the FHE accelerator. Each coefficient of a tensor product arrives in RNS over the ciphertext base Q and the auxiliary base Bsk, and leaves in Q as the rounded scaling by t/Q, computed with the fast base conversion of BEHZ and a Shenoy-Kumaresan correction. The block is hardened flat in ASAP7 and signed off at 1.0 GHz and at 1.1 GHz (section Speed grades), about 51,000 standard cells and six fakeram_256x128 macros, and is placed 32 times in the cluster. The ports, registers and protocols are specified in the interface manual (doc/interface.rst).

Function
--------

Parameter sets
~~~~~~~~~~~~~~

A parameter set has nq moduli of Q (1 to 7), q_0 to q_{nq-1}, and na moduli of Bsk (2 to 8), m_0 to m_{na-1}. The first na-1 of these are the moduli b_j of the base B, and the last, m_{na-1}, is the redundant modulus m_sk. Every modulus is a prime between 2^27 and 2^28, and all nq + na moduli of a set are distinct. The plaintext modulus t is folded into the constants and is not seen by the hardware. Here Q is the product of the q_i and B the product of the b_j.

Computation
~~~~~~~~~~~

For one coefficient with input residues x_i (in Q) and x_m (in Bsk), the block computes, with every result fully reduced:

1. Phase V. v_i = [x_i · t · (Q/q_i)^-1]_{q_i} for i < nq.
2. Phase W. For each m < na, y_m = [g_m · (t · Q^-1 · x_m − Σ_i v_i · q_i^-1)]_m, where g_m = (B/b_m)^-1 mod b_m for m < na−1 and g_m = 1 for m_sk. So y_m is w_j for the moduli of B, and y_sk for m_sk.
3. Phase A. α = [Σ_j w_j · b_j^-1 − y_sk · B^-1]_{m_sk}.
4. Phase R. r_i = [Σ_j w_j · (B/b_j)]_{q_i} for i < nq.
5. Correction. α is centered: k = α if α ≤ (m_sk − 1)/2, else k = α − m_sk. Then p_i = [|k| · B]_{q_i} and out_i = [r_i − p_i]_{q_i} for k ≥ 0, or [r_i + p_i]_{q_i} for k < 0.

Let x be any integer with the given residues, and y = floor(t·x/Q) − u, where u = (Σ_i v_i · (Q/q_i) − [t·x]_Q)/Q lies between 0 and nq − 1. Whenever |y| ≤ ((m_sk − 1)/2 − (na − 1)) · B, the block returns out_i = [y]_{q_i}. This holds because Σ_j w_j · (B/b_j) = y + k·B with the integer k that phase A finds modulo m_sk, and the bound keeps k inside the centered range. A signed tensor-product coefficient of a BFV multiplication lies well inside the bound when B · m_sk exceeds 2·t·n·Q, which is the usual choice of Bsk.

The block computes exactly these steps for any 28-bit residues, including residues at or above their modulus, and the reference model (model/sru_model.py) computes the same steps. Outside the bound the output is still the one that the steps give.

Montgomery arithmetic
~~~~~~~~~~~~~~~~~~~~~

Every sum of products is reduced by one Montgomery reduction with R = 2^32, REDC(T) = T · 2^-32 mod m, followed by one conditional subtraction, as in the Montgomery modular multiplication of *ASIC Design of a High-Speed Configurable RSA Coprocessor* (section 1) carried over to a 28-bit word. Every constant that multiplies a lane operand is therefore stored in Montgomery form, c·2^32 mod m, so that the reduction returns the plain [Σ a·c]_m.

Each lane operand is below 2^28 and each constant is below its modulus m, so each product is below 2^28·m. A lane sum spans up to 11 slots (a W pass of lane 3), but at most eight of its constants are nonzero, so every sum T is below 2^31·m < 2^32·m, and (T + (T·(−m^-1) mod 2^32)·m)/2^32 is below 2m. One conditional subtraction leaves every result in [0, m). The correction product |k|·MB_i is below 2^27·q_i. The correction adds or subtracts two values in [0, q_i) and needs one conditional correction.

Lanes and schedule
------------------

The lanes
~~~~~~~~~

The block has LANES multiply-accumulate lanes (LANES is 3 or 4, set in the package sru_pkg). Each cycle the sequencer broadcasts one 28-bit operand to every lane and reads one 128-bit constant word, and lane l multiplies the operand by bits [32l+27:32l] of the word. A lane keeps its running sum in carry-save form and adds the product in the same cycle, as in the carry-save accumulation of *Reconfigurable Design and Implementation of RSA* (section 2). A sum starts with a clear and ends with a last flag, after which its two rows move to the lane's drain register and the Montgomery reducer takes them.

The frame
~~~~~~~~~

The sequencer runs a fixed frame of F = 192/LANES cycles (48 with four lanes, 64 with three). Each frame holds phase V of one coefficient, phase W of the coefficient before it, phases A and R of the one before that, and the correction of a fourth. With P = ceil(8/LANES) passes, the slots are:

.. list-table::
   :header-rows: 1

   * - phase
     - slots
     - broadcast
     - lanes
   * - V
     - 0 to 6
     - x_i at slot i
     - lane 0 only, a one-term sum each slot
   * - W, pass p
     - from s_W = 7 + p·(7 + LANES), 7 + LANES slots
     - v_0 to v_6, then x_{nq+p·LANES+k} at slot s_W + 7 + k
     - lane l computes y_m for m = p·LANES + l, clear at s_W, last at s_W + 7 + l
   * - A and R, pass p
     - from s_R = 7 + P·(7 + LANES) + 7p, 7 slots (8 in the last pass)
     - w_0 to w_6 from the y store, then y_sk at s_R + 7 in the last pass
     - lane l computes output o = p·LANES + l: r_o for o < 7, α for o = 7; clear at s_R, last at s_R + 6 (α at s_R + 7)

With four lanes phase V takes 7 slots, W 22 and A and R 15, so 44 of the 48 slots are busy. With three lanes they take 7, 30 and 22, 59 of 64. A broadcast of an input residue that does not exist in the set (x_i with i ≥ nq, x_{nq+m} with m ≥ na) is forced to zero. Every constant of a lane without a result is zero, and so is every constant that meets a w_j with j ≥ na − 1, so the value broadcast there does not matter (see the reset rule).

The reducer takes each drain register in its own cycle: lane 0 at every V slot, lane l of a W pass at its last slot, and lane l of an A and R pass l cycles after the pass's w_6 slot. A lane without a result (m ≥ na in W, o = 8 with three lanes) is reduced but its result is dropped. The correction unit forms |k|·MB_i in a two-stage 27 by 28-bit multiplier of its own, and the reducer takes that product of output i at slot s_W(1) + i, while W pass 1 broadcasts v and no lane ends a sum.

Scratch stores
~~~~~~~~~~~~~~

The v, y, r and α stores are double-buffered by frame parity. A value computed for the coefficient that entered phase V in frame f lives in buffer f mod 2 of its store, so the writes of one frame never meet the reads of the next, even though reductions finish up to about ten cycles into the following frame.

Constant bank image
~~~~~~~~~~~~~~~~~~~

Each constant bank holds three parameter sets of 85 words, set s at word 85·s. Within a set:

.. list-table::
   :header-rows: 1

   * - words
     - contents
   * - 0 to S−1
     - one lane constant word per busy slot (S = 44 with four lanes, 59 with three), lane l in bits [32l+27:32l], upper bits zero
   * - 64 to 71
     - the modulus table, entry e in word 64 + e/2, half h = e mod 2: modulus in bits [64h+27:64h], −m^-1 mod 2^32 in bits [64h+63:64h+32]; entries 0 to 6 are q_0 to q_6, entries 7 to 14 are m_0 to m_7
   * - 72, 73
     - MB_i = [B]_{q_i}·2^32 mod q_i for i = 0 to 6, in word 72 + i/4, bits [32(i mod 4)+27 : 32(i mod 4)]

Words 44 to 63 (or 59 to 63), 74 to 84, and every unused entry are zero. The lane constants, with Mont(c, m) = c·2^32 mod m:

.. list-table::
   :header-rows: 1

   * - slot
     - lane constant
   * - V, slot i < nq
     - lane 0: Mont(t·(Q/q_i)^-1, q_i)
   * - W pass p, v slot i < nq
     - lane l with m = p·LANES + l < na: Mont(−q_i^-1 · g_m, m)
   * - W pass p, x slot k
     - lane k with m = p·LANES + k < na: Mont(t·Q^-1 · g_m, m)
   * - A and R pass p, w slot j < na − 1
     - lane l with o < nq: Mont(B/b_j, q_o); lane l with o = 7: Mont(b_j^-1, m_sk)
   * - last A and R pass, y_sk slot
     - lane l with o = 7: Mont(−B^-1, m_sk)

The model's generator (model/sru_model.py) writes this image.

Throughput
~~~~~~~~~~

The block completes one coefficient per frame in steady state, 48 cycles with four lanes and 64 with three, so LANES · cycles per coefficient is 192 in both cases. A coefficient takes four frames from phase V to the correction, plus the output staging. Tiles of one parameter set follow each other with no gap when the next tile is full before the last V of the current one, which holds because a tile of at most 240 beats takes at most 240 cycles to arrive against 3,072 cycles to compute. A change of parameter set between back-to-back tiles drains the pipeline for three frames, in which the frame counter runs on with phase V empty. The reducer tables (ten words) are reloaded in ten cycles of the last of these frames, beside the correction of the old set's last coefficient, so the change costs exactly three frames, 144 cycles with four lanes and 192 with three.

Data flow and control
---------------------

Tiles
~~~~~

A tile is 64 coefficients. The input is residue-major: beat 16·r + g of a tile carries residue r of coefficients 4g to 4g+3, residues r < nq in Q and r = nq + m in Bsk, so an input tile has 16·(nq + na) beats. The input port writes beat n of a tile into word n of the idle input buffer. An input buffer is released to the input port at the end of the frame in which phase W of the tile's coefficient 63 reads its last word. The output port starts a tile only when its output buffer is complete. The output tile is residue-major over Q, 16·nq beats: beat 16·i + g carries out_i of coefficients 4g to 4g+3. The output staging collects the outputs of four coefficients and writes their nq words into the output buffer being filled.

Selection
~~~~~~~~~

The SELECT register (core_clk domain) names the constant bank, the set, nq and na. The input port latches the selection when it accepts the first beat of a tile, and the selection travels with the tile through the input buffer, the frame pipeline and the output buffer. Framing is by count: a tile ends after 16·(nq + na) beats of its own selection, and in_last is only checked against that count.

The sequencer keeps the selection whose reducer tables are loaded. Before it starts the first coefficient of a tile, it compares the tile's selection with that one. When they differ, or when the tile is the first to be latched after a SELECT write or a core reset (a tile whose first beat is accepted in the cycle in which the core side takes a SELECT write keeps the old selection, and the next tile counts as the first after the write), it lets the coefficients in flight finish, then reads words 64 to 73 of the tile's set into the modulus and MB tables, and only then starts the tile. A reload therefore follows every SELECT write, even one that repeats the value, so a bank that firmware reloaded is never used with stale tables.

A constant bank is in use while SELECT is valid and names it, while a tile that is being filled, is waiting in an input buffer or has a coefficient in any stage up to the correction refers to it, and while the sequencer reloads from it. The sequencer drives a bank's SRAM only while the pipeline or a reload uses it, and the bank loader only while it is not in use. The bank loader rejects with PSLVERR, and leaves the SRAM untouched, every access to a bank in use. So a bank becomes free once SELECT names the other bank and every older tile that used it has finished its last coefficient. A tile holds its bank until the end of the frame in which its coefficient 63 is corrected, at most one frame after the tile's first output beat.

Stall and back-pressure
~~~~~~~~~~~~~~~~~~~~~~~

Each frame stage carries a token with a valid bit. When no input buffer holds a full tile at a frame boundary, phase V of that frame is left empty and the coefficients already in flight run on, so the tail of a burst always reaches the output. The sequencer stalls only for the output: at a frame boundary where coefficient 0 of a tile would enter the correction stage while the output buffer that staging fills next is not yet free, it sets stall_q. That one register holds every register of the compute pipeline (sequencer, broadcast and scratch, lanes, reducer, correction and staging) in the same cycle, mostly through clock-gate enables, until the buffer is free. The input port and output port (with the buffer full and free flags), the APB registers, the crossing, the synchronizers and stall_q itself are outside it. The fill side never waits for the compute pipeline, the drain side never waits for the compute pipeline, and the compute pipeline waits only for the drain side, so no deadlock is possible.

The SRAM inputs of the sequencer come from registers that stall_q holds, and the stall starts only in the idle slots at the end of a frame, where no read is in flight. So every read that was issued is also taken, and a held read address is issued again in every stalled cycle. The fakeram model drives X on rd_out after a cycle without ce_in. The kit's behavioural model ORs each write into the old word, so the project's own simulations use a model that overwrites (tb/models), and the sign-off command corrects the kit's model.

Each SRAM has one owner at a time: an input buffer the input port or the sequencer, an output buffer the staging or the output port, a constant bank the sequencer (while it is the active bank) or the bank loader.

Output timing
~~~~~~~~~~~~~

The output port registers out_ready, issues an SRAM read in each cycle in which the registered out_ready is high and words remain, and puts rd_out into the single output register in the east column. A word passes three registers between the decision and the pins, so out_valid is high in at most three cycles from and including the first cycle in which out_ready is low.

Clocks and resets
-----------------

core_clk runs at 1.0 GHz or, in the faster grade, 1.1 GHz, and apb_clk at 200 MHz, asynchronous to each other. Every crossing goes through one four-phase request and acknowledge handshake (sru_cdc_handshake) with two-flop synchronizers (sru_sync). The request carries the address, write data, strobes and direction, held stable while the request is up; the acknowledge carries read data and an error bit, held stable while the acknowledge is up. The payload registers of the crossing have no reset, so an acknowledge that the APB side has captured always completes with its own data.

core_rst_n and apb_rst_n are asynchronous at the pins. Each is synchronized in its own domain by two flops, and the registers behind it that keep a reset under the reset rule below use a synchronous reset. The synchronized reset of each domain also crosses to the other domain through its own synchronizer, as a reset flag.

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - core_rst_n alone
     - the core side returns to reset values: input and output buffers empty, pipeline empty, SELECT invalid, ERROR clear; in_ready is low from the first cycle of the internal reset; an APB access waiting on the core ends with PSLVERR, unless its acknowledge was already seen, in which case it completes normally; APB accesses to core registers end with PSLVERR while the flag shows the core in reset
   * - apb_rst_n alone
     - the APB side returns to idle; apb_pready is low during the internal reset; a write in flight takes effect completely or not at all; the core side and SELECT are unchanged
   * - both
     - both sides as above

Each reset must stay low for at least 8 apb_clk cycles (40 ns), with both clocks running. That covers two flops of synchronization in its own domain, two in the other domain, the abort of a request on the APB side and its fall through the core side's synchronizer, so neither side sees a stale request or acknowledge after the reset ends. The reset takes effect two or three cycles after the pin falls, and the first access after it ends is accepted normally.

Reset rule
~~~~~~~~~~

Control state keeps its reset. That covers the state machines, counters, pointers and flags, every valid, last, clear and tag bit, every register that drives an SRAM enable or address, and every register that is seen at a port or read over APB. A datapath register has no reset when no port, APB read, clock-gate enable or control decision reads it before a valid, last or clear bit has loaded it. The lane's loop sum and carry are such registers, because the first product of every sum arrives with clear_pipe[2], which zeroes the loop.

Two cases are less direct. The v and y stores broadcast entries that no result of the current coefficient wrote (v_i for i ≥ nq, y_m for m ≥ na), but only in slots whose lane constants are all zero, so the product is zero whatever the entry holds. The output register behind out_data is datapath, since out_data is defined only while out_valid is high. A clock gate whose registers all lack a reset has no reset term in its enable, so those registers are not clocked during a reset.

.. list-table::
   :header-rows: 1

   * - unit
     - reset bits, release 1.0
     - reset bits
     - bits without reset
   * - sru_lane (four lanes, 638, 6 and 632 bits each)
     - 2,552
     - 24
     - 2,528
   * - sru_reducer
     - 1,685
     - 56
     - 1,629
   * - sru_sk_correct
     - 1,043
     - 9
     - 1,034
   * - sru_broadcast
     - 868
     - 0
     - 868
   * - sru_out_stage
     - 732
     - 16
     - 716
   * - sru_in_port
     - 187
     - 59
     - 128
   * - sru_out_port
     - 135
     - 23
     - 112
   * - sru_sequencer
     - 349
     - 349
     - 0
   * - sru_const_loader
     - 191
     - 191
     - 0
   * - sru_cdc_handshake
     - 5
     - 5
     - 88
   * - sru_apb_regs
     - 35
     - 35
     - 0
   * - reset synchronizers
     - 0
     - 0
     - 4
   * - total
     - 7,782
     - 767
     - 7,107

Bits are counted as declared in the RTL. Of the 767 reset bits, 731 are on core_rst and 36 on apb_rst. The crossing's bits without reset are its 80 payload bits and the flops of its four synchronizers.

Reset distribution
~~~~~~~~~~~~~~~~~~

The synchronized core reset leaves one flop, core_rst_n_sync, near the core_rst_n pin, and reaches the reset gate of every register that keeps its reset. In release 1.0 it reached 2,049 gates through a chain of seven placement buffers, 689 ps from the synchronizer's output to the farthest gate, and 41 of the 50 setup endpoints nearest a miss started there. Under the reset rule it reaches 515 gates.

Two distributions were weighed. A reset register per unit, loaded from core_rst_n_sync, cuts the net into short ones, but it needs an RTL change and adds a cycle of reset latency that the minimum reset length of the interface manual would have to cover. A buffer tree built from the placed loads needs neither. The placement stage removes the buffers that timing-driven placement put on the net, clusters the gates by position into groups of about 24 with one BUFx4f at the centre of each, clusters those buffers into groups of about 12 with one BUFx8 each, and drives the top level from one BUFx16f beside the synchronizer, so every gate is three buffers deep. On the placed block of run trial-2 that tree has 30 buffers and reaches its farthest gate 253 ps after the synchronizer's output, and only 2 of the 50 worst setup endpoints start at the synchronizer. The tree is the one used, since it takes the reset off the critical paths without a change of function.

Test
----

Full scan in 16 chains of SDFH flops, swapped in after the floorplan and stitched after global placement. Chains 0 to 14 hold the core_clk registers, 15 west-to-east strips of equal count, balanced within 5%, and chain 15 holds the apb_clk registers, so no chain changes clock. Within a chain the flops behind one clock gate stay together, since a hop between two branches of the tree carries their skew into its hold check: the groups follow each other from south to north by their mean position, and each group runs north in its west half and back south in its east half. The flop nearest scan_in[k] starts chain k, and the flop nearest scan_out[k] ends it. No chain ends on the first flop of a synchronizer. Each clock gate's test enable is scan_en. The scan outputs are gated by scan_en and are constant in func. In shift both clocks come from the tester at 100 MHz, in phase, and are timed as one group. The RTL carries scan_en, scan_in and scan_out, with scan_out tied low until the chains are stitched.

Speed grades
------------

From release 2.0 on the block is one layout signed off at two grades with the same function, registers and pins: the 1.0 GHz grade of the mission (core_clk period 1,000 ps) and a 1.1 GHz grade (909 ps). The block is built for the faster grade. Only the core_clk period changes between them, and the functional constraints (constraints/func.sdc) take it as their one input, so every bound below that follows the period is derived in that file.

.. list-table::
   :header-rows: 1

   * - item
     - 1.0 GHz
     - 1.1 GHz
   * - core_clk period
     - 1,000 ps
     - 909 ps
   * - input stream (in_*), input and output delay
     - 400 ps, 570 ps left inside
     - 400 ps, 479 ps left inside
   * - output stream (out_*), input and output delay
     - 500 ps, 470 ps left inside
     - 500 ps, 379 ps left inside
   * - APB and scan ports, on apb_clk (5 ns)
     - 2,500 ps
     - 2,500 ps
   * - crossings between core_clk and apb_clk, and reset pins to the first synchronizer stage (set_max_delay)
     - 1,000 ps
     - 909 ps
   * - scan_in to core_clk registers in func (set_max_delay)
     - 3,500 ps
     - 3,409 ps
   * - setup and hold uncertainty
     - 30 ps and 8 ps
     - 30 ps and 8 ps
   * - core_clk insertion delay and skew at SS
     - 350 ps and 80 ps
     - 350 ps and 80 ps
   * - power and IR drop per SRAM
     - 5 mW
     - 5.5 mW
   * - static IR drop per rail
     - 3%
     - 3%
   * - SLVT share of cells
     - 32%
     - 32%
   * - throughput, 4 lanes
     - 48 cycles, 48 ns per coefficient
     - 48 cycles, 43.6 ns per coefficient

The "left inside" column is the period less the port budget and the setup uncertainty, which the path from the port register or to it must meet. The SRAM power scales with the clock, since the fakeram's figure of 5 mW is for 1.0 GHz. Shift mode runs at 100 MHz at both grades and has one set of constraints.

Each path of the core loses 91 ps at 909 ps. The changes that release 2.0 makes for it keep the frame of 48 cycles, the latency of every port and at most three results after out_ready falls:

- The SK correction selects its operands one cycle ahead. [B]_q is read from the table with the index that the sequencer issues next, and r_i, the sign of alpha and q_i with the tag that the reducer's last stage takes next, each into a register that the correction then uses. r_i and alpha of a coefficient are written in the frame before its corrections, and the [B]_q table and the moduli only by a reload, at least 20 cycles before any correction reads them, so the early read returns the same values.
- out_valid, out_last and in_ready are their registers gated by the synchronized core reset, so their path runs from the reset synchronizer to the pins. Their gates get a branch of the reset distribution of their own, a strong buffer beside the synchronizer and another beside the gates, instead of the levels of the reset tree.

Floorplan, clock and power
--------------------------

The outline is a 1.5:1 rectangle, long side west to east, fixed at RTL freeze. The floorplan stage takes the die, the core, the rows and each macro's position and orientation from the settings of flow/config.tcl, and the pin plan from the rules below, whose result is committed as flow/pin_plan.tsv. Halos, row cuts and blockages follow from the macro positions, and the power grid from its own settings, so nothing in the floorplan depends on the netlist's size. The floorplan check fails when the die, the core, a row level, a macro or a pin differs from these numbers.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - (0, 0) to (213.84, 142.56) um, 30,485 um²
   * - core
     - (2.16, 2.16) to (211.68, 140.40) um, 209.52 by 138.24 um, 28,964 um², 2.16 um inside the die on every side
   * - rows
     - 512 levels of 0.27 um from y = 2.16 um, site asap7sc7p5t (0.054 um), cut round each macro and its halo
   * - macros (lower-left corner, orientation)
     - u_ibuf0 (25.542, 56.400) R0, u_ibuf1 (42.262, 56.400) MY, u_cbank0 (87.264, 56.400) R0, u_cbank1 (103.984, 56.400) MY, u_obuf0 (157.464, 56.400) R0, u_obuf1 (174.184, 56.400) MY, each 16.72 by 84.00 um, flush with the core's north edge
   * - halo and blockages
     - 4.0 um west and east of each macro, 2.0 um south of it; a row segment under 14 um between macros is blocked
   * - tap cells
     - TAPCELL_ASAP7_75t_L every 25 um of each row and at both row ends
   * - pins
     - flow/pin_plan.tsv, 384 signal ports (section Pins)

The core was sized once, from the first full synthesis: 7,205 um² of cells and 8,427 um² of macros fill 54.0% of it, before the scan flops are swapped in (an SDFHx1 is 0.073 um² larger than a DFFHQNx1, so the swap adds about two points). The plan had assumed 51,000 cells at about 0.11 um², a core of about 197 by 132 um; the average cell came out at 0.133 um². This is release 1.0's core. Up to release 1.1 the floorplan stage still derived the core from the netlist within the frozen die, and release 1.1's smaller netlist gave 507 rows instead of 512, with a south margin of 3.51 um. Release 1.2 returns to release 1.0's core with the numbers fixed in the settings.

In release 1.2 (run signoff-7) the cells and macros fill 53.5% of the core at the floorplan, 56.5% after placement with the spare cells, 58.3% after the clock tree and 58.5% after global routing and at sign-off, with 8,513.9 um² of cells, of which 206.1 um² are spares and revision ties.

.. list-table::
   :header-rows: 1

   * - zone
     - x (um, approximate)
     - contents
   * - west column
     - 0 to 22
     - input port, input-buffer muxes
   * - input buffer pair
     - 22 to 56
     - u_ibuf0 pins west, u_ibuf1 pins east
   * - broadcast zone
     - 56 to 80
     - broadcast, scratch, sequencer, modulus table
   * - constant bank pair
     - 80 to 114
     - u_cbank0 pins west, u_cbank1 pins east
   * - reducer zone
     - 114 to 146
     - reducer, correction, output staging
   * - output buffer pair
     - 146 to 180
     - u_obuf0 pins west, u_obuf1 pins east
   * - east column
     - 180 to 197
     - output port registers
   * - south strip
     - y 0 to 48, full width
     - lanes spread from x = 56 to 146 um, constant registers nearest the banks; APB block and synchronizers in the southwest

All six macros stand upright, flush with the north edge of the core, in back-to-back pairs. Routing over them uses M5 to M7, since fakeram obstructs M1 to M4. Rows shorter than 14 um beside a macro get no tap cell, so such gaps are blocked.

Spare cells
~~~~~~~~~~~

A late fix in this block is most likely a changed control decision or enable (a ready, valid or stall term, a clock-gate enable), an inverted or added term in such a decision, a status or mode bit with its register, or a changed constant such as a compare value or the revision field. Each takes a few two-input gates, an inverter, at times a mux or an XOR, one or two flops, and a buffer where the wire to the fix is long. The base layers therefore carry clusters of spare cells, each holding:

.. list-table::
   :header-rows: 1

   * - cells
     - count
     - use
   * - NAND2x1, NOR2x1
     - 2 each
     - a changed decision or enable
   * - AND2x2, OR2x2
     - 1 each
     - an added term without inversion
   * - INVx1
     - 2
     - an inverted term, a mux select
   * - XOR2x2
     - 1
     - an inverted bit under control, a compare
   * - AO22x1
     - 1
     - a mux, with one inverter
   * - AOI22x1, OAI22x1
     - 1 each
     - a complex term of either polarity
   * - BUFx2, BUFx4
     - 1 each
     - a longer wire to the fix
   * - SDFHx1
     - 2
     - a status or mode bit, a delay stage
   * - TIELOx1
     - 1
     - ties every spare input of the cluster low

Every spare is RVT, so its leakage is the smallest of the three flavours and the threshold stage has no slower flavour to give it. A cluster is 17 cells and 2.14 um². The clusters are shared out over the units in proportion to each unit's share of the logic area (runs/picture_units.rst): 7 in each lane, 16 in the reducer, 10 in the SK correction, 5 in the broadcast, 4 in the output staging, 2 each beside the bank loader, the sequencer and the input port, and one each beside the output port, the APB registers and the crossing. Each unit's clusters stand at the k-means centres of its registers. Clusters are then added until every cell, port and SRAM pin is within 25 um (Manhattan) of a cluster's centre, since a spare farther away than that adds more wire than a control fix at 1 GHz can take, and placement puts buffers beside the ports and SRAM pins. This gives 96 clusters, 24 of them for reach, mostly along the SRAM columns and the die edges, 1,632 cells and 205.8 um², about 2.6% of the logic area at placement, inside the 1 to 3% that production blocks carry.

The clusters go in after global placement and before the scan chains are stitched (flow/spares.tcl), and are legalized where they stand, fixed, and never moved again. Spare cells are named spare_<cluster>_<kind>_<n>, and each cluster's tie is spare_<cluster>_tie, driving the net spare_<cluster>_low. Outputs are open. Each spare flop has D tied, CLK on core_clk (on apb_clk in the cluster beside the APB registers), SE on scan_en and is stitched into the scan chains like any other flop, so the chains stay balanced and shift through it. Supplies are connected before any spare is marked dont_touch, because global_connect skips dont_touch cells. The gates and ties are dont_touch from insertion, the flops from the clock tree on, because a dont_touch flop stops the tree builder. The floorplan check counts the spares by cluster and kind, checks that they are fixed and dont_touch, that each stands where placement fixed it (build/sru/spares.tsv) and that every cell lies within 25 um of a cluster.

Revision field
~~~~~~~~~~~~~~

Bits 15:12 of ID are the metal revision. The RTL builds them from four tie cells behind the wrapper sru_revision (u_apb_regs.u_revision.u_bit_0 to u_bit_3), so that synthesis keeps one net for each bit into the read logic instead of folding a constant. Releases 2.0 and 2.1 read revision 1, so u_bit_0 is a tie-high and the other three are tie-lows. The global placement stage marks the four ties dont_touch before its tie repair, which would otherwise replace them, and the spare stage places a tie of the other value (spare_revision_0 to spare_revision_3, net spare_revision_<n>_low or spare_revision_<n>_high) beside each. A metal-only change then moves a bit's load from one net to the other.

No-selection flag
~~~~~~~~~~~~~~~~~

ERROR.NO_SELECTION (interface manual, section Registers) came in as revision 1 of release 1.3, a metal-only change of release 1.2, and is part of the RTL from release 2.0 on. The flag is a core_clk register of the bank loader beside the framing flag, with in_valid brought to the loader from the input port. Its next value, with rst the synchronized core reset and the request terms those of the crossing's core side, is::

  set   = in_valid & !select_valid
  clear = req_valid & req_write & (req_addr == 3) & req_strb[0] & req_wdata[1]
  next  = !rst & (set | (no_selection & !clear))

and a read of ERROR returns {30'b0, no_selection, frame_flag}. The flag is not held by the stall, as an APB register.

The framing flag has the same form. Its set term is the input port's framing condition in the cycle of the beat, with accept = in_valid & in_ready_q and tile_active and at_last the port's registers::

  set   = accept & (in_last != (tile_active & at_last))
  clear = req_valid & req_write & (req_addr == 3) & req_strb[0] & req_wdata[0]
  next  = !rst & (set | (frame_flag & !clear))

A read takes read_value in the core cycle of its request, so it returns every set of an earlier cycle, and a clear removes every set of an earlier cycle, for both flags alike.

Bank data guard
~~~~~~~~~~~~~~~

A core reset clears BANK_DATA, while an APB transfer that the master holds across both resets is served again after them. A BANK_CMD write served that way would copy the cleared BANK_DATA into the bank. The bank loader therefore keeps data_loaded, cleared by the core reset and set by a BANK_DATA write with any strobe high or by the capture of a BANK_CMD read, and refuses a BANK_CMD write with WRITE = 1 while it is low::

  data_missing = req_wdata[16] & !data_loaded
  reject       = ... | req_write & hit_command & (!command_free | data_missing)

A refused command ends with PSLVERR and changes neither BANK_CMD nor the SRAM. Firmware that loads a set after a core reset writes BANK_DATA first, so it never meets the guard.

Pins
~~~~

Every port is placed once, in the floorplan stage, and fixed there, so the pin plan is the same in every build. The fakeram's data pins lie on its pin edge at a pitch of 0.288 um (six M4 tracks): wd_in[i] at 39.228 + 0.288·i um and rd_out[i] at 0.060 + 0.288·i um above the macro's south edge, which is at y = 56.400 um. The stream buses use the same pitch, bit for bit in line with the SRAM pins that they reach:

- in_data[i] is at the height of wd_in[i] of u_ibuf0, from y = 95.628 um to 132.204 um on M4. The input port registers each beat and writes it into the idle buffer, so each bit runs east from the pin through its register to u_ibuf0's west-facing pin, and crosses the pair on M5 to M7 to reach u_ibuf1's east-facing pin. in_valid, in_last and in_ready follow the bus after one empty slot, at 132.780, 133.068 and 133.356 um, next to the buffers' address and enable pins, which the same control logic drives.
- out_data[i] is at the height of rd_out[i] of u_obuf1, from y = 56.460 um to 93.036 um on M4. The output register sits in the east column between u_obuf1's east-facing pins and the edge, and takes u_obuf0's word over the pair. out_valid, out_last and out_ready follow at 93.612, 93.900 and 94.188 um.

The south pins are on M5, each on a slot of 0.576 um (12 tracks) from the first M5 track at x = 0.012 um, so that eleven free tracks separate two pins. core_clk is at x = 5.148 um, the M5 track nearest 3 um inside the core's west edge. Chain k of the core_clk registers (k = 0 to 14) covers the k-th of 15 strips of the core, 13.968 um wide, running north in the strip's west half and back south in its east half, so scan_in[k] is on the slot nearest the middle of the west half, x = 2.16 + 13.968·(k + 0.25) um, and scan_out[k] on the slot nearest the middle of the east half. The APB registers and the bank loader sit between their pins and the constant banks that they load (x = 87.3 to 120.7 um), so the remaining south pins form one band centred under the banks. From the first slot at or after x = 75.0 um and west to east, they are scan_in[15], core_rst_n, scan_en, apb_clk, apb_rst_n, apb_psel, apb_penable, apb_pwrite, apb_paddr[0] to [11], apb_pstrb[0] to [3], apb_pwdata[0] to [31], apb_prdata[0] to [31], apb_pready, apb_pslverr and scan_out[15], each on the next free slot, so the band steps over the scan pins of chains 5 to 9 and ends at x = 131.916 um. Chain 15 holds the apb_clk registers, which gather along the band, and its pins close the band at both ends.

core_clk enters at the southwest corner, and its tree is built by the tree builder from the pin, with LVT BUFx12f and BUFx16f buffers. A placed trunk to the south strip near x = 98 um, y = 44 um was tried and made every branch about 38 ps later, so it was dropped (run first-full-pass). Every clock gate with more than 32 registers is cloned by position, so that no branch below a gate is deep. The tree is balanced across clock gates, since an ICG adds 46 to 75 ps at the slow corner: each ungated leaf and each gate gets delay buffers in front of it until it meets the latest branch. Each SRAM clock pin has a buffer of its own beside the pin, fed from the register tree. Insertion delay must stay within 350 ps and skew within 80 ps at the slow corner. Release 1.2 measures 309.5 ps and 35.3 ps (run signoff-7), 40.5 ps under the cap. That margin is not a setting: the balancing pads every branch to the latest clock gate, so the tree builder's grouping of the gates on each placement sets it (runs/insertion_delay.rst). At least 20 ps is kept under the cap, because release 1.1's extracted arrival at its latest sink exceeded the tree's estimate by 17.6 ps. Every clock net that feeds another buffer or a clock gate, from the pin down to the input of each leaf buffer, routes at double spacing on M4 to M7 under the rule clock_trunk, which keeps most of its neighbours' coupling off those long nets. The width stays at the default, because M4 and M5 take only rectangles and a wider wire leaves a step where it meets a pin, and M2 and M3 keep the default rule for pin access. Leaf nets, which reach only register and SRAM clock pins over a few microns, keep the default rule, so that the rule costs no tracks among the registers. The rule is set as soon as the tree is built, before the balancing.

The tree is balanced on a placement estimate whose clock wires have the resistance of M5 and 0.6 of its capacitance. That is the fit of the estimate to the extracted arrivals at the 7,532 core_clk register clock pins of release 1.0, whose trunk routes under the rule: with M5's own capacitance the estimate missed the extracted arrival by 22 to 57 ps from pin to pin (standard deviation 4.1 ps), and with the fit by a spread of 19.7 ps (standard deviation 2.9 ps).

Hold is repaired after the tree and again after global routing to a margin of 10 ps over the estimate at the fast corner, on top of the 8 ps hold uncertainty. In run signoff-2, of the 3,473 endpoints within 40 ps of a hold miss after the tree, the extracted slack of the routed block fell short of the placement estimate by a median of 0.1 ps, by more than 8.8 ps at 1% of them and by more than 10 ps at 21. The ECO stage on the routed database puts a hold buffer before every endpoint that extracted timing shows under 5 ps, so it takes that tail. Before that it repairs slew and capacitance on the extracted view to 10% inside the Liberty limits, because a routed net can load its driver more than the global route estimate did, and then setup to 20 ps at the slow corner, three times the slack that release 1.0 signed off with. Only the few paths under that margin are touched, mostly by a change of size or threshold. The 20 ps margin used before had put 4,698 of that run's 6,664 hold buffers on scan hops that met hold without them by 0 to 20 ps.

After the ECO, cells off the critical paths move to a slower threshold of the same footprint (SLVT to LVT, LVT to RVT), so no wire changes. Cells go in bands of falling slack, from 420 ps down to 30 ps of setup slack at the slow corner on the extracted view. A cell stays at the slower threshold only while every path through it keeps the ECO's 20 ps of setup slack, no endpoint already under 20 ps loses more than 0.1 ps, hold stays met and no new slew or capacitance violation appears, and a band that leaves the block worse than that goes back whole. The margin won by the reset tree, the balancing and the setup repair is therefore not spent on power, and the 0.1 ps covers the differences that incremental delay calculation leaves on paths that no swap touches. Clock tree cells, clock gates, registers, dont_touch cells and cells on port nets keep their threshold. A register's clock pin load differs between flavours, so a swapped register moves the arrivals that the tree was balanced to. repair_timing -recover_power, tried after global routing, takes no margin and spent the global-route slack (run trial-1), so it is not used.

apb_clk has a small tree of its own. Its root gets delay buffers until the mean arrival at its registers meets that of the core_clk registers, because in shift mode both clocks are driven in phase and every crossing path and scan_in path then has a hold check between the two trees. A leaf buffer whose clock pins are slow in the placement estimate is moved to the middle of its sinks, to keep clock-pin slew within 60 ps at the typical corner. Signals route on M2 to M7. The grid has M1 and M2 rails, M5 and M6 straps, M8 and M9 straps and block power pins on M9, with M5 straps over each SRAM's M4 supply pins. Static IR drop must stay within 3% per rail with 5 mW per SRAM. Flops and clock buffers are LVT, and SLVT is limited to 32% of cells.
