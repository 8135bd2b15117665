read_db $::env(BUILD)/3_place.odb
set block [ord::get_db_block]

# core and every row moved one row north
set step [[lindex [$block getRows] 0] getBBox]
set step [expr {[$step yMax] - [$step yMin]}]
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  set fields [list [$row getName] [$row getSite] $x [expr {$y + $step}] [$row getOrient] [$row getDirection] \
    [$row getSiteCount] [$row getSpacing]]
  odb::dbRow_destroy $row
  lappend rows $fields
}
foreach fields $rows {
  lassign $fields name site x y orient direction count spacing
  odb::dbRow_create $block $name $site $x $y $orient $direction $count $spacing
}
set core [$block getCoreArea]
odb::Rect moved [$core xMin] [expr {[$core yMin] + $step}] [$core xMax] [expr {[$core yMax] + $step}]
$block setCoreArea moved

write_db $::env(BAD)
