source flow/config.tcl
source flow/common.tcl
set build $::env(BUILD)

read_db $build/5_grt.odb
file mkdir $build/reports
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -output_drc $build/reports/5_route_drc.rpt -output_maze $build/reports/5_route_maze.log -verbose 1

# remaining violations
set violations 0
if {[file exists $build/reports/5_route_drc.rpt]} {
  set report [open $build/reports/5_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
set metrics [open $build/5_route.metrics w]
puts $metrics "router_violations $violations"
close $metrics
puts "drt: $violations violations"

write_db $build/5_route.odb
