source flow/config.tcl
source flow/common.tcl
set build $::env(BUILD)
set out $::env(TRIAL_OUT)

read_db $build/4_cts.odb
read_kit_liberty {slow fast}
set_kit_rc
set ::clock_tree_built 1
read_flow_sdc
set_dont_use $dont_use

# The strip between the core's north edge and the die's holds no pin. With BLOCK_NORTH_STRIP=1
# its M2 to M4 tracks are obstructed, so nets that cross an SRAM pair must go over it.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
if {$::env(BLOCK_NORTH_STRIP)} {
  foreach layer {M2 M3 M4} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] [$core yMax] [$die xMax] [$die yMax]
  }
  puts [format "trial: M2 to M4 obstructed from y = %.2f to %.2f um" \
    [expr {[$core yMax] / 1000.0}] [expr {[$die yMax] / 1000.0}]]
}

# global route as the stage does it, without its repairs
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing

report_checks -path_delay max -from [get_ports {in_valid in_last in_data[*]}] -fields {fanout cap slew} -digits 1
report_checks -path_delay max -to [get_ports in_ready] -format end -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1

# guides of the input stream nets
foreach port {in_valid in_last in_ready} {
  set bterm [$block findBTerm $port]
  set inst [[lindex [[$bterm getNet] getITerms] 0] getInst]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] eq $port || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set layers [dict create]
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      dict incr layers [[$guide getLayer] getName] [expr {max([$box dx], [$box dy]) / 1000}]
    }
    puts "trial: $port buffer net [$net getName] guides [lsort [dict keys $layers]] (um by layer: $layers)"
  }
}
