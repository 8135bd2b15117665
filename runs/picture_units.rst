Cells by unit in the picture
============================

The block is synthesized flat, so most combinational cells and every buffer of the flow carry generated names (``_54896_``, ``place1234``, ``hold12``) and no unit. Registers keep their hierarchy (``g_lane[3].u_lane.constant_q[22]$_DFF_P_``), except those that drive a net of the top level, which are named after that net (``result_value[3]$_SDFF_PN0_``). The picture of release 1.0 coloured cells by the name prefix alone and showed 85.6% of the cells as other logic. flow/picture.tcl now gives every placed cell the unit that it serves, and the figures below are from release 1.0's routed block of run signoff-4.

Attribution
-----------

A cell belongs to a unit in the first of these ways that applies:

#. Clock tree cells (buffers and inverters on a clock net) and clock gates keep their own groups.
#. A cell whose name has a unit prefix belongs to that unit. An SRAM's prefix stands for the unit that writes it (table below), and the two reset synchronizers belong to no unit.
#. A register without hierarchy belongs to the unit whose output drives its net in rtl/sru.sv. The script lists these nets and stops on a register that is not listed.
#. A register named after an input port of the unit that it feeds belongs to the unit that drives that port. In release 1.0 these are the broadcast's ``operand`` register (named ``g_lane[0].u_lane.operand``), the sequencer's ``lane_clear``, ``lane_last`` and ``stall`` registers (named after the lanes' ports), the sequencer's bank select (``u_const_loader.active_bank``) and the crossing's read data (``u_apb_regs.xfer_rdata``). The script lists them by name pattern.
#. Any other cell is followed forward through combinational cells to the sinks that it reaches: register inputs other than the clock (D, SE, SI, clock gate enables), SRAM input pins and output ports. A register counts once, an SRAM pin or a port bit counts once each. The cell belongs to the unit that owns more than half of the sinks that it reaches. Without such a majority it is shared logic. Sinks of no unit (scan_out ports, reset synchronizers) take no part, and a cell that reaches only those stays in other logic.

.. list-table::
   :header-rows: 1

   * - sink
     - unit
   * - u_ibuf0, u_ibuf1
     - input port
   * - u_cbank0, u_cbank1
     - bank loader
   * - u_obuf0, u_obuf1
     - output staging
   * - out_valid, out_last, out_data
     - output port
   * - in_ready
     - input port
   * - apb_prdata, apb_pready, apb_pslverr
     - APB registers
   * - scan_out
     - none

The reach of every cell is a sorted list of sink numbers, built once from the sinks backwards in topological order of the combinational cells, so every cell is visited once and no recursion is needed. The script stops on a combinational loop. On release 1.0 it runs in 8.7 s (``time openroad -exit -no_init flow/picture.tcl``, whole script). flow/picture.py stops on a group that has no legend entry, so the legend always names what is drawn.

Shares
------

Shares of the 55,236 placed cells (fillers, tap cells and decaps excluded) and of their area. The old figures are those of the previous picture.tcl as drawn by picture.py, which counted every group without a legend entry as other logic.

.. list-table::
   :header-rows: 1

   * - group
     - cells before
     - area before
     - cells after
     - area after
   * - lane 0
     - 1.2%
     - 2.8%
     - 9.4%
     - 9.2%
   * - lane 1
     - 1.1%
     - 2.7%
     - 9.4%
     - 9.2%
   * - lane 2
     - 1.1%
     - 2.7%
     - 9.4%
     - 9.2%
   * - lane 3
     - 1.1%
     - 2.7%
     - 9.4%
     - 9.2%
   * - reducer
     - 2.2%
     - 5.2%
     - 23.5%
     - 22.5%
   * - SK correction
     - 1.6%
     - 3.9%
     - 14.7%
     - 14.0%
   * - broadcast
     - 1.5%
     - 3.7%
     - 5.7%
     - 6.3%
   * - sequencer
     - 0.5%
     - 1.1%
     - 2.3%
     - 2.6%
   * - output staging
     - 1.1%
     - 2.6%
     - 4.9%
     - 5.3%
   * - input port
     - 0.0%
     - 0.1%
     - 2.2%
     - 1.9%
   * - output port
     - 0.0%
     - 0.1%
     - 1.5%
     - 1.3%
   * - APB registers
     - 0.1%
     - 0.3%
     - 0.3%
     - 0.3%
   * - crossing
     - 0.0%
     - 0.1%
     - 0.6%
     - 0.7%
   * - bank loader
     - 0.0%
     - 0.0%
     - 3.2%
     - 2.7%
   * - shared logic
     -
     -
     - 0.4%
     - 0.3%
   * - other logic
     - 85.6%
     - 67.0%
     - 0.1%
     - 0.1%
   * - clock tree
     - 2.5%
     - 4.3%
     - 2.5%
     - 4.3%
   * - clock gates
     - 0.4%
     - 0.9%
     - 0.4%
     - 0.9%

The 225 shared cells are mainly 97 cells that reach the reducer's ``modulus_4`` and the SK correction's modulus registers equally and 56 cells on the broadcast operand, which reach the operand registers of the four lanes equally. The 62 cells of other logic are the 32 gates and buffers of the scan_out ports, the 4 reset synchronizer registers and the 10 cells on their inputs, and 16 tie cells without a load.

The reducer's trail
-------------------

The red trail along the south-east of the old picture is the reducer's registers, the only reducer cells that carried its prefix (1,191 cells, 2.2%). They are the pipeline registers of stages 2 to 6 (``total_2``, ``inverse_2``, ``factor_*_3``, ``factor_4``, ``modulus_4`` to ``modulus_6``, ``*_sum_5``, ``*_carry_5``, ``reduced_6``), which sit between x = 135 and 210 µm and y = 17 and 54 µm, with the ``result_value`` and ``modulus`` output registers at x = 120 to 170 µm. The reducer's combinational logic was grey. With attribution the reducer has 13,004 cells, and its logic (11,358 cells) lies as follows:

.. list-table::
   :header-rows: 1

   * - place
     - logic cells
     - content
   * - south-east, x ≥ 130 µm, y < 52 µm
     - 7,948
     - stages 2 to 6 and the output registers
   * - south, x < 130 µm, y < 52 µm
     - 1,022
     - stage 1 (``sum_1``, ``carry_1`` at x ≈ 110 µm), beside the lanes
   * - middle column, y ≥ 52 µm
     - 2,388
     - the inverse table (``g_table``, 480 registers at x ≈ 63 to 134 µm), loaded from the constant banks

The trail is therefore the reducer's own datapath, placed as a compact block in the south-east. It connects stage 1 beside the lanes, the inverse table beside the constant banks, and the outputs to the SK correction just north of it (``result_value``, ``result_tag``) and to the broadcast's scratch gates at the west edge (``result_tag`` to ``u_broadcast.g_parity[0].g_v[*].u_gate.u_icg/ENA``).

Reducer paths
-------------

Setup at the slow corner on the release database with its SPEF (6_final.spef of that build), ``read_kit_liberty slow``, ``set_kit_rc`` and ``read_flow_sdc`` with SDC=constraints/func.sdc and ``::clock_tree_built`` set. One path was taken per endpoint (``find_timing_paths -endpoint_path_count 1``), with paths from ``core_rst_n_sync`` set false for the data figures. The path length is the sum of the Manhattan distances between the cells of the path. The core clock period is 1000 ps.

.. list-table::
   :header-rows: 1

   * - paths
     - worst slack
     - path length
   * - reducer output to SK correction (``result_tag`` to ``correct_modulus_q``)
     - 63.4 ps
     - 64 µm
   * - ``reduced_6`` to ``result_value``
     - 125.3 ps
     - 107 µm
   * - worst inside the reducer (``modulus_4`` to ``low_sum_5``)
     - 165.1 ps
     - 67 µm
   * - inverse table to stage 2 (``entry_1`` to ``inverse_2``)
     - 198.4 ps
     - 133 µm
   * - ``result_tag`` to the broadcast's gates
     - 312.2 ps
     - 137 µm
   * - other units into the reducer (worst: a lane's ``stall`` to a stage gate)
     - 296.8 ps
     - 173 µm
   * - reset into the inverse table (``core_rst_n_sync`` to ``entry_inverse``)
     - 19.2 ps
     - 189 µm
   * - worst data path of the block (``corr_index[0]`` to ``u_sk_correct.partial_q[30]``)
     - 37.9 ps
     - 149 µm

The 4,759 paths that start or end in the reducer have a mean length of 72 µm against 29 µm for the other 11,891, and 14 of them have less than 100 ps of slack against 136 of the others. Its worst data slack (63.4 ps) is on the path to the SK correction, not inside the reducer, and the block's worst data path (37.9 ps) lies in the SK correction. A placement region for the reducer would gather cells that already form one block in the south-east. It could shorten only the 133 µm from the inverse table, which has 198 ps of slack, and the reset paths, whose length comes from the synchronizer at (75.5 µm, 18.9 µm). The figures give no timing reason for a region. A region was not tried.

Release 1.1
-----------

The picture of release 1.1 (runs/signoff_6_final.png, run signoff-6) is drawn with the same rule. Of its 54,577 cells, 59 (0.1% of cells and of area) stay in other logic and 220 (0.4%) are shared logic. The reducer holds 12,504 cells (22.9%), the SK correction 7,984 (14.6%), and each lane about 5,280 (9.7%), and the reducer still fills the south-east below the output buffers. In release 1.1 the reducer's worst path is again the one to the SK correction (runs/worst_setup.rst), now the worst path of the block, and it is limited by the tag's fan-out and by the launch clock, not by the distance between the two units, which sit side by side. A region was not tried in release 1.1 either. Lines of flow/picture.tcl::

  picture: u_reducer         12504 cells  22.9%  area  22.1%
  picture: shared              220 cells   0.4%  area   0.3%
  picture: logic                59 cells   0.1%  area   0.1%
