source flow/config.tcl
source flow/common.tcl
set odb $::env(PATHS_ODB)
set report $::env(PATHS_REPORT)
set count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 200}]

read_db $odb
read_kit_liberty slow
set_kit_rc
set block [ord::get_db_block]
if {[string match *clknet* [join [lmap net [$block getNets] { $net getName }]]]} {
  set ::clock_tree_built 1
}
read_flow_sdc
if {[info exists ::env(PATHS_SPEF)]} {
  read_spef $::env(PATHS_SPEF)
} else {
  estimate_parasitics -placement
}

# unit of a register or port: its first level of hierarchy, lanes by number
proc unit {name} {
  if {[regexp {^(g_lane\[\d+\])\.} $name -> lane]} { return $lane }
  if {[regexp {^(u_[a-z_]+)[.\[]} $name -> top]} { return $top }
  regsub {\[.*$} $name {} base
  regsub {\$.*$} $base {} base
  return "top:$base"
}

# worst setup endpoints at the slow corner, one path each
set file [open $report w]
puts $file "slack_ps\tstart\tend\tstart_unit\tend_unit\tlevels\tmax_fanout\tdistance_um"
set classes {}
set worst_paths {}
set dbu [$block getDbUnitsPerMicron]
foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set levels 0
  set fanout 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    incr levels
    set net [get_nets -of_objects $pin]
    if {$net ne ""} {
      set fanout [expr {max($fanout, [llength [get_pins -of_objects $net -filter "direction == input"]])}]
    }
  }
  set distance 0.0
  set start_inst [$block findInst [regsub {/[^/]*$} $start {}]]
  set end_inst [$block findInst [regsub {/[^/]*$} $end {}]]
  if {$start_inst ne "NULL" && $end_inst ne "NULL"} {
    lassign [placed_center $start_inst] x0 y0
    lassign [placed_center $end_inst] x1 y1
    set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set class "[unit $start] -> [unit $end]"
  if {![dict exists $classes $class]} {
    dict set worst_paths $class [list $start $end]
  }
  dict lappend classes $class $slack
  puts $file [format "%.1f\t%s\t%s\t%s\t%s\t%d\t%d\t%.1f" $slack $start $end [unit $start] [unit $end] \
    $levels $fanout $distance]
}
close $file

# classes by their worst slack
set rows [lmap class [dict keys $classes] {
  set slacks [dict get $classes $class]
  list $class [llength $slacks] [tcl::mathfunc::min {*}$slacks]
}]
foreach row [lsort -real -index 2 $rows] {
  lassign $row class paths worst
  puts [format "paths: %-44s %4d endpoints, worst %7.1f ps" $class $paths $worst]
}

# the worst path of each of the first classes in full
foreach row [lrange [lsort -real -index 2 $rows] 0 [expr {[info exists ::env(PATHS_SHOWN)] ? $::env(PATHS_SHOWN) - 1 : 5}]] {
  set class [lindex $row 0]
  puts "worst path of $class"
  lassign [dict get $worst_paths $class] start end
  set from [expr {[llength [get_pins -quiet $start]] ? [get_pins $start] : [get_ports $start]}]
  set to [expr {[llength [get_pins -quiet $end]] ? [get_pins $end] : [get_ports $end]}]
  report_checks -path_delay max -from $from -to $to \
    -fields {fanout cap slew} -digits 1
}
report_worst_slack -max
report_tns
