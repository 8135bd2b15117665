source flow/config.tcl
source flow/common.tcl

read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# centre of the named objects
# A name is a port, a pin written INST/PIN, or a net, whose pins and ports all count.
proc object_points {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    return [list [bterm_center $bterm]]
  }
  set slash [string last / $name]
  if {$slash > 0} {
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst ne "NULL" && [$inst findITerm [string range $name [expr {$slash + 1}] end]] ne "NULL"} {
      return [list [placed_center $inst]]
    }
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "nearest_spares: $name is no port, pin or net" }
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [placed_center [$iterm getInst]]
  }
  foreach bterm [$net getBTerms] {
    lappend points [bterm_center $bterm]
  }
  return $points
}

proc bterm_center {bterm} {
  set box [$bterm getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

set sum_x 0.0
set sum_y 0.0
set count 0
set names $::env(SPARE_FROM)
foreach name $names {
  foreach point [object_points $block $name] {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
    incr count
  }
}
set origin_x [expr {$sum_x / $count}]
set origin_y [expr {$sum_y / $count}]
puts [format "nearest_spares: %s at %.2f %.2f um" $names $origin_x $origin_y]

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
