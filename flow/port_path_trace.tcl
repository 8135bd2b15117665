source flow/config.tcl
source flow/common.tcl
set build $::env(BUILD)
read_db $build/6_final.odb
read_kit_liberty slow
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $build/6_final.spef
set from [get_ports $::env(TRACE_FROM)]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc place_of {name} {
  global block dbu
  set inst [$block findInst $name]
  set box [$inst getBBox]
  format "(%.1f, %.1f) %s" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [[$inst getMaster] getName]
}

# worst endpoints and the worst path with both clock paths
report_checks -path_delay max -from $from -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -format end -digits 1
report_checks -path_delay max -from $from -format full_clock_expanded -fields {fanout cap slew} -digits 1

# cells of the worst path, and the sinks of every net that it drives
set path_end [lindex [find_timing_paths -path_delay max -from $from] 0]
if {$path_end eq ""} {
  puts "FAIL trace: no path from $::env(TRACE_FROM)"
  exit 1
}
set port [get_full_name [get_property $path_end startpoint]]
set box [[$block findBTerm $port] getBBox]
puts [format "pin %s (%.1f, %.1f)" $port [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]]
foreach point [get_property $path_end points] {
  set pin [get_property $point pin]
  if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
    continue
  }
  set cell [get_full_name [get_cells -of_objects $pin]]
  set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  puts [format "%s %s drives %s, %d sinks" [get_full_name $pin] [place_of $cell] [$net getName] \
    [expr {[llength [$net getITerms]] - 1}]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      puts [format "    %s/%s %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] [place_of [[$iterm getInst] getName]]]
    }
  }
}
