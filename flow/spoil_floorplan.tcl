read_db $::env(BUILD)/3_place.odb
set block [ord::get_db_block]

# u_cbank0 moved down and flipped
foreach inst [$block getInsts] {
  if {[string match *u_cbank0?u_ram [$inst getName]]} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation [$box xMin] [expr {[$box yMin] - 3000}]
    $inst setPlacementStatus FIRM
  }
}

# in_data[5] moved 2 um north along the west edge
set bterm [$block findBTerm {in_data[5]}]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set corners [list [$box xMin] [expr {[$box yMin] + 2000}] [$box xMax] [expr {[$box yMax] + 2000}]]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer {*}$corners
$bpin setPlacementStatus FIRM

write_db $::env(BAD)
