source flow/config.tcl
source flow/common.tcl
set odb $::env(HOLD_ODB)

read_db $odb
read_kit_liberty fast
set_kit_rc
set ::clock_tree_built 1
set ::scan_en_free 1
read_sdc constraints/func.sdc
if {[info exists ::env(HOLD_SPEF)]} {
  read_spef $::env(HOLD_SPEF)
} elseif {[string match 4_* [file tail $odb]]} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}

# worst hold slack of every endpoint at the fast corner
report_checks -path_delay min -group_path_count 100000 -endpoint_path_count 1 -format end \
  > $::env(HOLD_TABLE)
