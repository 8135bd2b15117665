source flow/config.tcl
source flow/common.tcl
set build $::env(BUILD)

read_db $build/3_scan.odb
read_kit_liberty slow
set_kit_rc
read_flow_sdc
set_dont_use $dont_use

# The revision field's ties stay as the RTL names them, one net each into the read logic, so
# that a metal change can move a bit.
foreach bit {0 1 2 3} {
  set tie [[ord::get_db_block] findInst u_apb_regs.u_revision.u_bit_$bit]
  if {$tie eq "NULL"} {
    error "revision bit $bit has no tie"
  }
  $tie setDoNotTouch 1
}

repair_tie_fanout -separation 5 [lindex $tie_cells 0]
repair_tie_fanout -separation 5 [lindex $tie_cells 1]

global_placement -timing_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max
report_tns
write_db $build/3_gpl.odb
