source flow/config.tcl
source flow/common.tcl

read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# centre of the named ports' pins
set sum_x 0.0
set sum_y 0.0
set ports $::env(SPARE_PORTS)
foreach name $ports {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "nearest_spares: no port $name" }
  set box [$bterm getBBox]
  set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set origin_x [expr {$sum_x / [llength $ports]}]
set origin_y [expr {$sum_y / [llength $ports]}]
puts [format "nearest_spares: ports %s at %.2f %.2f um" $ports $origin_x $origin_y]

# clusters by Manhattan distance of their centre, from the positions in the database
set clusters [dict create]
set input [open $::env(SPARE_TSV)]
while {[gets $input line] >= 0} {
  set name [lindex [split $line \t] 0]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || ![regexp {^spare_([0-9]+)_} $name -> cluster]} continue
  dict lappend clusters $cluster [placed_center $inst]
}
close $input
if {[dict size $clusters] == 0} { error "nearest_spares: no spare of $::env(SPARE_TSV) is in the database" }

set rows {}
dict for {cluster points} $clusters {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set x [expr {$sum_x / [llength $points]}]
  set y [expr {$sum_y / [llength $points]}]
  lappend rows [list $cluster [expr {abs($x - $origin_x) + abs($y - $origin_y)}] $x $y [llength $points]]
}
foreach row [lsort -real -index 1 $rows] {
  puts [format "nearest_spares: cluster %s, %d cells, centre %.2f %.2f um, %.2f um away" \
    [lindex $row 0] [lindex $row 4] [lindex $row 2] [lindex $row 3] [lindex $row 1]]
}
