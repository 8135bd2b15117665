source flow/config.tcl
source flow/common.tcl
set build $::env(BUILD)

read_db $build/5_vt.odb
set block [ord::get_db_block]

# fill and supplies
# A gap takes the threshold implant of its neighbours, so the fill comes in every flavour.
set fillers {}
foreach cell $fill_cells {
  foreach vt {L R SL} {
    lappend fillers [regsub {_L$} $cell _$vt]
  }
}
filler_placement $fillers
check_placement -verbose
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# views
write_db $build/6_final.odb
write_def $build/6_final.def
set physical $fillers
lappend physical $tap_master
write_verilog -remove_cells $physical $build/6_final.v

# stream setup
# The layout tech file lists the LEFs relative to the DEF's folder, or KLayout drops the vias
# while streaming.
set template [open $layout_tech]
set tech [read $template]
close $template
set lefs ""
foreach lef [concat [list $tech_lef] $cell_lefs [list $macro_lef]] {
  append lefs "<lef-files>[exec realpath --relative-to=$build $lef]</lef-files>"
}
regsub {<lef-files>.*</lef-files>} $tech $lefs tech
set output [open $build/6_final.lyt w]
puts -nonewline $output $tech
close $output
set output [open $build/6_final.streams w]
puts $output [join $cell_gds " "]
close $output

# timing on extracted parasitics
# The views are written first, since extraction drops the router's patches.
read_kit_liberty {slow fast}
set_kit_rc
set ::clock_tree_built 1
read_sdc $::env(SDC)
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}
write_metrics $build/6_final.metrics
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {slew cap fanout} -digits 1
