read_db $::env(BUILD)/3_place.odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match *u_cbank0?u_ram [$inst getName]]} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation [$box xMin] [expr {[$box yMin] - 3000}]
    $inst setPlacementStatus FIRM
  }
}
write_db $::env(BAD)
