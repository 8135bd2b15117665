Spare cells of release 1.2
==========================

Release 1.2 puts spare clusters into the base layers after global placement (flow/spares.tcl), by the plan in doc/spec.rst, section Spare cells. The figures below are from the release build of run signoff-7 (commit c260a50), read from its databases and from the sign-off command's power table of that run, unless a line says otherwise.

The stage's own lines::

   spares: 96 clusters, 24 added for reach, every cell within 23.2 um of one
   spares: revision bit 0 tie at 117.9 23.3 um, 0.1 um from its load _57910_
   spares: revision bit 1 tie at 119.1 22.5 um, 0.2 um from its load _57908_
   spares: revision bit 2 tie at 121.9 22.3 um, 0.2 um from its load _57906_
   spares: revision bit 3 tie at 119.5 22.5 um, 0.1 um from its load _57903_
   spares: 1632 cells in 96 clusters, 205.8 um2
   place: 1640 spares and revision ties fixed

Count and place
---------------

.. list-table::
   :header-rows: 1

   * - cell
     - per cluster
     - in the block
   * - NAND2x1_ASAP7_75t_R, NOR2x1_ASAP7_75t_R, INVx1_ASAP7_75t_R, SDFHx1_ASAP7_75t_R
     - 2 each
     - 192 each
   * - AND2x2, OR2x2, XOR2x2, AO22x1, AOI22x1, OAI22x1, BUFx2, BUFx4 (all _ASAP7_75t_R)
     - 1 each
     - 96 each
   * - TIELOx1_ASAP7_75t_R (the cluster's tie)
     - 1
     - 96
   * - TIEHIx1_ASAP7_75t_R beside a revision bit (spare_revision_0 to 3)
     - 
     - 4

.. list-table::
   :header-rows: 1

   * - clusters by unit
     - count
   * - each lane
     - 7 (28 in all)
   * - reducer
     - 16
   * - SK correction
     - 10
   * - broadcast
     - 5
   * - output staging
     - 4
   * - bank loader, sequencer, input port
     - 2 each
   * - output port, APB registers (flops on apb_clk), crossing
     - 1 each
   * - added for reach (mostly along the SRAM columns and the die edges)
     - 24

The 192 spare flops are stitched into the chains: the 15 core_clk chains hold 514 to 515 flops (502 to 503 in release 1.1), spread 0.2% as before, and chain 15 holds 91 apb_clk flops (89). The floorplan check on the final database::

   PASS 96 spare clusters, 72 planned by unit
   PASS every cluster holds the planned mix (0 do not)
   PASS four revision ties with their tie-high partners
   PASS 1640 spares and revision ties fixed and dont_touch (0 not)
   PASS each revision tie beside its partner (0 not)
   PASS 1640 spares and ties where placement fixed them, 1640 now (0 moved or changed)
   PASS every cell within 21.3 um of a spare cluster's centre, 25 um allowed (farthest hold4983)

So every spare that placement fixed is still in place with its master at sign-off, after the tree, the hold repairs, the ECO and threshold recovery.

Area, utilization and power
---------------------------

.. list-table::
   :header-rows: 1

   * - database
     - cells (spares and revision ties)
     - cell area
     - utilization with macros
     - spare share of the logic area
   * - floorplan
     - 51,720 (4)
     - 7,064.2 um²
     - 53.5%
     - 
   * - placement
     - 53,423 (1,640)
     - 7,937.8 um²
     - 56.5%
     - 2.67%
   * - clock tree
     - 56,077 (1,640)
     - 8,468.6 um²
     - 58.3%
     - 2.49%
   * - global route, detailed route
     - 56,478 (1,640)
     - 8,512.8 um²
     - 58.5%
     - 2.48%
   * - final
     - 56,488 (1,640)
     - 8,513.9 um²
     - 58.5%
     - 2.48%

Cell area counts every standard cell but fill, decap and tap cells (113.1 um² of taps), and utilization adds the 8,426.9 um² of the macros over the 28,964 um² core. The spares and revision ties take 206.1 um², 2.48% of the other 8,307.8 um² at sign-off.

In the sign-off command's power table of the workload (typical corner), the 1,636 spare_* instances and the four revision ties leak 0.21 uW of the block's 0.82 mW and use 0.232 mW of internal power, which is the clock pins of the 192 spare flops, since they hang on the ungated clock and load a constant every cycle. Their outputs switch nothing. The clock tree buffers that reach the spare flops were not separated from the rest of the tree.

What was not done
-----------------

The spare flops are not clock-gated, which costs the 0.232 mW above. A gate per cluster would need a spare clock gate, whose enable would need a tie of its own, and was not tried. Whether a spare 23 um from a fix meets timing depends on the path, and only the rehearsal's paths were checked (runs/metal_eco.rst).
