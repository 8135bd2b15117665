source flow/config.tcl
source flow/common.tcl
set build $::env(BUILD)

# Extraction drops the router's patches from the database in memory, so it runs in a session of
# its own, after the views are written.
read_db $build/6_final.odb
read_kit_liberty {slow fast}
set_kit_rc
set ::clock_tree_built 1
read_sdc $::env(SDC)
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/6_final.spef

# timing on extracted parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}
write_metrics $build/6_final.metrics
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {slew cap fanout} -digits 1
