source flow/config.tcl
source flow/common.tcl
set build $::env(BUILD)

read_db $build/4_cts.odb
read_kit_liberty {slow fast}
set_kit_rc
set ::clock_tree_built 1
read_flow_sdc
set_dont_use $dont_use
unset_dont_use $hold_buffers
file mkdir $build/reports

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_report_file $build/reports/congestion.rpt -verbose

# repair on global-route parasitics
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
mark_spare_flops 0
repair_timing -hold -hold_margin $hold_margin
mark_spare_flops 1
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt
check_placement -verbose

# results
estimate_parasitics -global_routing
write_metrics $build/5_grt.metrics
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_design_area

write_db $build/5_grt.odb
