source flow/config.tcl
source flow/common.tcl
set build $::env(BUILD)

read_db $build/2_floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# core grid: rails, M5/M6 mesh, M7 risers and the M8/M9 mesh with block pins on M9
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width [lindex $m5_strap 0] -spacing [lindex $m5_strap 1] \
  -pitch $strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M6 -width [lindex $m6_strap 0] -spacing [lindex $m6_strap 1] \
  -pitch $strap_pitch -offset 1.0
# M6 and M8 both run west to east, so sparse M7 straps carry the current between them
add_pdn_stripe -grid core -layer M7 -width [lindex $m7_strap 0] -spacing [lindex $m7_strap 1] \
  -pitch $top_strap_pitch -offset 3.0
add_pdn_stripe -grid core -layer M8 -width [lindex $m8_strap 0] -spacing [lindex $m8_strap 1] \
  -pitch $top_strap_pitch -offset 3.0
add_pdn_stripe -grid core -layer M9 -width [lindex $m9_strap 0] -spacing [lindex $m9_strap 1] \
  -pitch $top_strap_pitch -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# default via arrays between M6 and M7, and between M8 and M9, break the deck's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# SRAM grid: M5 straps across each macro's M4 supply pins
lassign $macro_halo halo_x halo_y
define_pdn_grid -name sram -macro -cells $macro_master -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_stripe -grid sram -layer M5 -width [lindex $m5_strap 0] -spacing [lindex $m5_strap 1] \
  -pitch $macro_strap_pitch -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# M8 and M9 have no resistance in the kit, which stops the grid analysis
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/2_pdn.odb
