source flow/config.tcl
source flow/common.tcl
set build $::env(BUILD)
set top $::env(TOP)
set handoff $build/handoff
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set name $::env(HANDOFF_NAME)

read_db $build/6_final.odb
read_kit_liberty [dict get {SS slow TT typical FF fast} $corner]
read_spef $handoff/$top.spef

# write_timing_model counts an input's driving cell into every arc from it, the clock port's
# too, and set_drive 0 does not take off a driving cell that the SDC has set. The SDC is read
# with set_driving_cell turned off, so that the top's own drivers are counted only once.
rename set_driving_cell sdc_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
rename set_driving_cell {}
rename sdc_driving_cell set_driving_cell

write_timing_model -library_name $name -cell_name $top $handoff/$name.lib
