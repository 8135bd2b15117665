# kit
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $kit_dir/lib/NLDM
set tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $kit_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_master fakeram_256x128
set macro_lef $kit_dir/lef/$macro_master.lef
set macro_lib $lib_dir/$macro_master.lib
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_L
set tie_cells {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L}
# DFFHQx4 has no scan twin, and the thin xp cells crowd pin access. Scan flops and clock gates
# come only from the RTL and the scan step.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DH* DL*}

# floorplan
# The outline was fixed at RTL freeze: release 1.0's die and core, 512 rows with 2.16 um margins.
# Macro pairs stand back to back against the north edge, the west one with its pins west (R0),
# the east one mirrored (MY) with its pins east. Lower-left corners are in um.
set die_area {0 0 213.84 142.56}
set core_area {2.16 2.16 211.68 140.4}
set row_height 0.27
set site_width 0.054
set macro_places {
  u_ibuf0 25.542 56.4 R0
  u_ibuf1 42.262 56.4 MY
  u_cbank0 87.264 56.4 R0
  u_cbank1 103.984 56.4 MY
  u_obuf0 157.464 56.4 R0
  u_obuf1 174.184 56.4 MY
}
set target_utilization 0.54
set aspect_ratio 1.5
# keep-out round each macro, x then y; only the pin edges face cells in x
set macro_halo {4.0 2.0}
set min_row_width 14.0
set tap_distance 25
set signal_layers M2-M7
set clock_layers M4-M7
set west_ports {in_*}
set east_ports {out_*}
set south_ports {apb_* scan_* core_rst_n}

# pin plan
# The stream buses line up with the SRAM pins that they write or read. The south pins sit on
# slots of south_pitch, the band of reset, enable and APB pins centred under the constant banks.
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_depth 0.084
set pin_width 0.024
set clock_pin_offset 3.0
set west_bus {in_data u_ibuf0 wd_in}
set west_controls {in_valid in_last in_ready}
set east_bus {out_data u_obuf1 rd_out}
set east_controls {out_valid out_last out_ready}
set control_gap 2
set south_pitch 0.576
set south_band_start 75.0
set south_band {scan_in[15] core_rst_n scan_en apb_clk apb_rst_n apb_psel apb_penable apb_pwrite
  apb_paddr apb_pstrb apb_pwdata apb_prdata apb_pready apb_pslverr scan_out[15]}

# power grid
set rail_width 0.018
set strap_pitch 10.8
set m5_strap {0.12 0.072}
set m6_strap {0.288 0.096}
set m7_strap {0.544 0.2}
set m8_strap {1.6 0.4}
set m9_strap {1.6 0.4}
set top_strap_pitch 21.6
set macro_strap_pitch 2.16
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# scan
set scan_chains 16
set core_chains 15
set chain_balance 0.05
set scan_gate_master AND2x2_ASAP7_75t_L
set async_ports {core_rst_n apb_rst_n}
set clock_ports {core_clk apb_clk}

# spares
# Each cluster holds what a small late fix needs: a changed decision or enable (NAND, NOR, AND,
# OR), an inverted or added term (INV, XOR), a mux (AO22 with an inverter), a complex gate of
# each polarity, a register with its logic, and two buffer sizes for a longer wire. Inputs are
# tied low through the cluster's tie, outputs are open.
set spare_mix {
  nand2 NAND2x1_ASAP7_75t_R 2
  nor2 NOR2x1_ASAP7_75t_R 2
  and2 AND2x2_ASAP7_75t_R 1
  or2 OR2x2_ASAP7_75t_R 1
  inv INVx1_ASAP7_75t_R 2
  xor2 XOR2x2_ASAP7_75t_R 1
  ao22 AO22x1_ASAP7_75t_R 1
  aoi22 AOI22x1_ASAP7_75t_R 1
  oai22 OAI22x1_ASAP7_75t_R 1
  buf2 BUFx2_ASAP7_75t_R 1
  buf4 BUFx4_ASAP7_75t_R 1
  flop SDFHx1_ASAP7_75t_R 2
}
set spare_tie TIELOx1_ASAP7_75t_R
set revision_tie_high TIEHIx1_ASAP7_75t_R
set revision_tie_low TIELOx1_ASAP7_75t_R
# Clusters by unit in proportion to the unit's share of the logic area, at least one beside each
# unit. The APB cluster's flops are on apb_clk, all others on core_clk. Where a cell is still
# more than spare_reach from every cluster, a cluster is added at it.
set spare_clusters {
  g_lane[0] 7 g_lane[1] 7 g_lane[2] 7 g_lane[3] 7 u_reducer 16 u_sk_correct 10 u_broadcast 5
  u_out_stage 4 u_const_loader 2 u_sequencer 2 u_in_port 2 u_out_port 1 u_apb_regs 1 u_cdc 1
}
set spare_apb_units {u_apb_regs}
set spare_reach 25.0

# placement
set place_density 0.62
# Placement repairs to 30 ps, the slack that this flow has lost from placement to extraction
# (release 1.0: +55.6 ps placed, +24.6 ps extracted). The later stages repair to setup_margin.
set place_setup_margin 30
# The tree and global routing repair to 10 ps, because release 1.2's extracted slack before the ECO
# stage came out 6.2 ps under zero after their repairs to zero, and the ECO stage should start from
# a met block.
set setup_margin 10
set reset_synchronizer {core_rst_n_sync$_DFF_P_}
set reset_leaf_loads 24
set reset_branch_loads 12
set reset_buffer_cells {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set reset_root_cell BUFx16f_ASAP7_75t_L
# port outputs gated by the reset, which get a branch of their own
set reset_port_gates {out_valid out_last in_ready}
set reset_port_cell BUFx12f_ASAP7_75t_L

# clock tree
# Clock gates with more registers than gate_registers are cloned by position. The tree builder
# works from the core_clk pin and below every clock gate, and every ungated or early branch then
# gets delay buffers in front of its clock gate or leaf buffer until it meets the latest one.
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_tree_args {}
set gate_registers 32
set gate_master ICGx5_ASAP7_75t_L
# Clock wires are estimated with M5's resistance and 0.6 of its capacitance, the fit of the
# estimate to the extracted arrivals at the 7,532 core_clk sinks of release 1.0, whose trunk
# routes at double spacing. With M5's own capacitance the estimate's error spread over 34.9 ps
# from sink to sink, and with the fit over 19.7 ps.
set clock_wire_rc {1.93005E-02 1.02956E-01}
# the limit on clock pins is 60 ps at the typical corner, and placement estimates at the slow corner
# read about 1.3 times the routed typical slew
set leaf_slew 50.0
set delay_buffer BUFx2_ASAP7_75t_L
set delay_step 20.0
set balance_rounds 3
# Hold is repaired to hold_margin over the estimate. The estimate misses the extracted slack by
# 8.8 ps or less at 99% of the endpoints near a miss, and the ECO stage repairs the rest.
set hold_margin 10
set hold_buffers {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# routing
set layer_adjustment 0.25
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set cell_gds [list \
  $kit_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  $kit_dir/gds/asap7sc7p5t_28_R_220121a.gds \
  $kit_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
set layout_tech $kit_dir/KLayout/asap7.lyt

# eco
# hold buffers on the routed database, on extracted parasitics
set eco_hold_margin 5.0
set eco_rounds 3
# Setup is repaired on the extracted view to eco_setup_margin at the slow corner, three times
# the slack that release 1.0 signed off with.
set eco_setup_margin 20

# threshold recovery
# Recovery may only spend setup slack above the margin that the ECO repairs to, so that no
# margin goes to power.
set vt_margin $eco_setup_margin
# bands of setup slack above the margin, in ps, from the cells with most slack
set vt_bands {400 200 100 50 30 10}
