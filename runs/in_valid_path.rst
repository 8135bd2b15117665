The in_valid path on release 2.0 and release 1.3
================================================

At a core_clk period of 909 ps the input stream's worst path, in_valid into the tile selection registers, has +34.4 ps at SS on release 2.0's block (run signoff-11) and +106.9 ps on release 1.3's block (run signoff-9). This record reads both paths on the final databases with the flow's extraction. Release 2.0's database is that of the release run, SHA-256 cc9ed1bb... as eco/start.sha256 holds. Release 1.3's is revision 1's final database of its release build, SHA-256 799d5be4... as runs/rev1.rst gives. Both were read with the current constraints/func.sdc at CORE_CLK_PS=909, the slow corner and each database's own 6_final.spef and 6_final.def. Nothing was rebuilt and no stage changed.

Method
------

flow/port_path_trace.tcl prints the worst endpoints from a group of input ports, the worst path with both clock paths expanded, and the place of every cell on that path with the sinks of each net that it drives. flow/net_layers.py sums the routed wire of named nets by layer from a DEF, lists the nets with horizontal wire above a given y, and with --clock sums the wire of every net marked USE CLOCK. The script stops with ``FAIL trace: no path from scan_en`` and exit code 1 when the ports have no path, and net_layers.py exits with code 1 on a net that the DEF does not route.

::

  BUILD=$build CORE_CLK_PS=909 TRACE_FROM='in_valid in_last in_data[*]' \
    openroad -exit -no_init -threads 4 flow/port_path_trace.tcl
  python3 flow/net_layers.py $build/6_final.def NET --above 140.4 --clock

Here $build is the release build's sru folder for release 2.0 and its eco/sru folder for release 1.3. The core's north edge is at y = 140.4 um and the die's at 142.56 um, and the six SRAMs reach the core's north edge.

The paths
---------

Both blocks have the same structure. in_valid enters through a BUFx2 input buffer at the pin, at (2.3, 133.1) um on release 2.0, whose net has five sinks at x = 64 to 72 um beyond the input buffer pair. The accept term (AND2 of in_valid and the in_ready register) feeds the tile start condition, an OR2 with 13 sinks, and the load multiplexers of the 20 tile selection registers, which stand at x = 63 to 71 um and y = 106 to 114 um, in the broadcast zone beside the sequencer that reads them. The path crosses 64 um of the block from the west pin, over u_ibuf0 and u_ibuf1.

Release 2.0, worst path (tool lines)::

  Fanout    Cap   Slew  Delay   Time   Description
                        296.5  296.5   clock network delay (propagated)
                        400.0  696.5 v input external delay
       5   22.1  114.2   40.2  738.2 v input4091/Y (BUFx2_ASAP7_75t_L)
                 175.0   50.0  788.2 v _59681_/B (AND2x2_ASAP7_75t_R)
       4    3.4   30.9   79.9  868.2 v _59681_/Y (AND2x2_ASAP7_75t_R)
      13   12.4   83.6   65.5  976.8 ^ _59683_/Y (OR2x2_ASAP7_75t_L)
                              1059.5   data arrival time
       2   24.9   30.4   40.2 1068.9 ^ clkbuf_2_1_0_core_clk_regs/Y (BUFx16f_ASAP7_75t_L)
       1    0.4    9.5   30.4 1099.3 ^ clock_delay_984425/Y (BUFx2_ASAP7_75t_L)
       1    1.7   15.5   20.2 1119.5 ^ clock_delay_2144541/Y (BUFx2_ASAP7_75t_L)
      14   15.9   17.7   22.6 1142.1 ^ clkbuf_leaf_9_core_clk_regs/Y (BUFx16f_ASAP7_75t_L)
                              1143.5 ^ tile_select[12]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
                                34.4   slack (MET)

Release 1.3, worst path::

                        288.0  288.0   clock network delay (propagated)
       5   15.3   78.1   46.5  736.1 v input4348/Y (BUFx2_ASAP7_75t_L)
                  86.7   14.2  750.3 v _59257_/B (AND2x2_ASAP7_75t_R)
       4    3.3   27.0   62.4  812.7 v _59257_/Y (AND2x2_ASAP7_75t_R)
      13   12.6  103.8   75.3  918.1 ^ _59259_/Y (OR2x2_ASAP7_75t_R)
                              1007.6   data arrival time
       1    0.5    9.9   28.7 1105.4 ^ clock_delay_1914772/Y (BUFx2_ASAP7_75t_L)
       1    0.5    8.7   17.0 1122.3 ^ clock_delay_1924773/Y (BUFx2_ASAP7_75t_L)
       1    1.9   16.2   20.3 1142.6 ^ clock_delay_3634944/Y (BUFx2_ASAP7_75t_L)
      16    8.8   14.3   22.0 1164.6 ^ clkbuf_leaf_15_core_clk_regs/Y (BUFx16f_ASAP7_75t_L)
                              1165.3 ^ tile_select[17]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
                               106.9   slack (MET)

The 72.5 ps split as follows.

.. list-table::
   :header-rows: 1

   * - part of the path
     - release 1.3
     - release 2.0
     - slack lost
   * - input buffer, BUFx2 delay
     - 46.5 ps (15.3 fF)
     - 40.2 ps (22.1 fF)
     - -6.3 ps
   * - wire from the input buffer to the accept AND2
     - 14.2 ps, far-end slew 86.7 ps
     - 50.0 ps, far-end slew 175.0 ps
     - 35.8 ps
   * - accept AND2, slowed by that slew
     - 62.4 ps
     - 80.0 ps
     - 17.6 ps
   * - rest of the data path, port pin to D
     - 196.5 ps
     - 192.8 ps
     - -3.7 ps
   * - launch reference, the register pin nearest the mean core_clk arrival
     - 288.0 ps
     - 296.5 ps
     - 8.5 ps
   * - capture clock at the tile selection register
     - 256.3 ps, three delay buffers
     - 234.5 ps, two delay buffers
     - 21.8 ps
   * - setup time
     - 20.8 ps
     - 19.6 ps
     - -1.2 ps
   * - total
     - +106.9 ps
     - +34.4 ps
     - 72.5 ps

Cause
-----

The net from the input buffer, net4090 on release 2.0 and net4347 on release 1.3, is about the same length on both blocks but on different layers::

  release 2.0  net net4090: 113.8 um, M2 64.2, M3 43.3, M4 6.3
  release 1.3  net net4347: 102.5 um, M2 1.6, M3 20.0, M4 6.5, M5 12.2, M6 62.2

On release 2.0 the net rises on M3 from the buffer at x = 2.4 um to y = 141.4 um and runs 62.9 um on M2 along y = 141.4 um to x = 65.3 um (DEF segments ``NEW M3 ( 2421 133335 ) ( * 141399 )`` and ``NEW M2 ( 2421 141399 ) ( 65277 * )``). That track lies in the 2.16 um strip between the core's north edge and the die's, above the SRAMs, where the fakeram obstruction does not reach. The global route already put it there: the guides that 5_grt.odb keeps for net4090 are on M1 to M3 only, one of them M2 from (2.3, 141.4) to (65.5, 141.9) um. M2 has the highest resistance of the signal layers, so the wire delay is 50.0 ps instead of 14.2 ps, and the doubled slew at the far end costs the AND2 another 17.6 ps. Together this is 53.4 ps of the 72.5 ps.

The strip is a general route for nets that cross an SRAM pair, and release 2.0 uses it far more than release 1.3::

  release 2.0  39 nets with horizontal wire above y = 140.4 um: M2 1184.7 um, M4 414.0 um
      net4143 M2 63.5   (in_ready, from its reset gate to the output buffer)
      net4090 M2 62.9   (in_valid)
      net4089 M2 58.8   (in_last)
      ibuf_addr[7] M2 43.5, ibuf_addr[1] M2 43.4, obuf_addr[9] M2 47.5, ...
      clknet_leaf_9_core_clk_regs M2 41.6
  release 1.3  10 nets with horizontal wire above y = 140.4 um: M2 111.1 um, M4 266.6 um, M6 0.1 um

All three control nets of the input stream run along it on release 2.0. The clock leaf that drives the tile selection registers does too. Global routing takes the strip because it offers M2 to M4 capacity across the macro row that the SRAMs' own obstruction leaves free. Nothing in the floorplan keeps signals out of it, and the layer choice is not timing-driven while the path has positive slack at the repair margins, so a change of congestion elsewhere moves nets into it. Which change of release 2.0 moved these nets was not traced. Its flow changes are the repair margins of placement (30 ps) and of the tree and global routing (10 ps), the reset tree's port branch and the spare and revision ties.

The other 30.3 ps come from the clock tree. The tile selection registers are on the tree of the ungated registers, whose branches carry delay buffers that balance them against the clock-gated sinks. On release 2.0 their branch has two BUFx2 delay buffers instead of three, and the capture clock arrives 62.0 ps before the launch reference instead of 31.7 ps. The launch reference itself is 8.5 ps later, as is the insertion delay (318.0 ps against 309.5 ps in the clock script). The rest of the data path gained 3.7 ps and the input buffer 6.3 ps.

Trial at global route
---------------------

flow/north_strip_trial.tcl loads release 2.0's tree database (4_cts.odb of the release build) and runs the global route as flow/grt.tcl does, with the stage's layers and layer adjustment but without its repairs, then times the block on the global-route estimate at 909 ps. With BLOCK_NORTH_STRIP=1 it first places obstructions on M2, M3 and M4 over the strip from the core's north edge to the die's, across the full width. Both runs used four threads and wrote nothing back::

  BUILD=$build TRIAL_OUT=$out BLOCK_NORTH_STRIP=0 SDC=constraints/func.sdc CORE_CLK_PS=909 \
    openroad -exit -no_init -threads 4 flow/north_strip_trial.tcl

.. list-table::
   :header-rows: 1

   * - figure, global-route estimate before repair
     - as built
     - strip obstructed
   * - in_* to registers, worst slack at SS
     - +4.1 ps (in_valid to u_ibuf1.we)
     - +43.4 ps (the same path)
   * - guides of the in_valid, in_last and in_ready buffer nets
     - M1 to M3, with 71, 63 and 65 um on M2
     - M1 to M6, with 63, 60 and 65 um on M6
   * - worst setup slack and TNS of the block
     - -21.4 ps, -54.2 ps
     - -21.4 ps, -53.3 ps
   * - overflow, wirelength, vias
     - 0, 408,424 um, 430,512
     - 0, 407,954 um, 430,668

Tool lines of the obstructed run::

  trial: M2 to M4 obstructed from y = 140.40 to 142.56 um
  Total          3628269        562868           15.51%             0 /  0 /  0
  trial: in_valid buffer net net4090 guides M1 M2 M3 M4 M5 M6 (um by layer: M1 0 M2 8 M3 15 M4 0 M5 16 M6 63)
  trial: in_ready buffer net net4143 guides M1 M2 M3 M4 M5 M6 (um by layer: M1 0 M2 0 M3 0 M4 0 M5 1 M6 65)
                                43.4   slack (MET)

The obstruction gains 39.3 ps on the input stream at global route, close to the 53.4 ps that the extracted comparison gives, costs nothing elsewhere in the block and leaves no overflow. The worst path of the block is not on the input stream in either run. The trial's figures are estimates before the stage's repairs and were not carried through detailed routing and extraction.

Fix for the next base layers
----------------------------

The fix is not made here, since release 2.0's base layers stay as they are.

1. The floorplan script places a routing obstruction on M2, M3 and M4 over the strip between the core's north edge and the die's north edge, across the full width. No pin is on the north edge, so the strip only carries nets that cross the macro row, and global routing must then take them over the SRAMs on M5 to M7. On release 1.3's numbers this returns about 53 ps to the in_valid path (wire 14.2 ps and the AND2 at 62.4 ps), and the trial above gains 39.3 ps at global route. It also takes in_last, in_ready, the input and output buffer addresses and a clock leaf off M2 and keeps wires away from the block's north boundary, which an abutting block at the top level would otherwise see. The floorplan check should hold the obstruction, and the extracted gain is known only after the next base layers are routed.
2. The in_valid input buffer is a BUFx2 for a 100 um net with five sinks. A BUFx4 or a repeater east of the input buffer pair should be judged on the placed block after item 1, by the path and its slew at the AND2.
3. The capture clock of the tile selection registers depends on how many balancing buffers the tree builder puts on their branch, which moved by one buffer (21.8 ps) between the two blocks. No fix is proposed. The clock script and the port paths script report it at each release.

Also seen
---------

The clock nets carry much of their wire on M2 and M3, although flow/grt.tcl sets the clock layers to M4 to M7::

  release 2.0  1599 clock nets: 21837.0 um, M2 6186.2, M3 7636.2, M4 4315.7, M5 3230.2, M6 468.9
  release 1.3  1695 clock nets: 22440.2 um, M2 6173.9, M3 7328.9, M4 4708.5, M5 3167.3, M6 1059.3, M7 2.1

net clknet_leaf_9_core_clk_regs has 85.8 um, 51.9 um on M2 and 33.9 um on M3, and its guides in 5_grt.odb are on M1 to M3 only. So the clock layer range reached the trunk and branch nets in global routing but not these leaf nets. Which nets the global router treats as clock nets was not read further. Timing, slew and skew were signed off on the routed layout as it is, so no figure changes. Only the README's description of the clock layers was wrong.
