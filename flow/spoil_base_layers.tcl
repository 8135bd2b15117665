read_db $::env(IN)
set block [ord::get_db_block]

# first logic cell by name, spares, fill and taps aside, moved three sites east
set names {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![string match spare_* [$inst getName]]} {
    lappend names [$inst getName]
  }
}
set inst [$block findInst [lindex [lsort $names] 0]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set dbu [$block getDefUnits]
lassign [$inst getLocation] x y
$inst setLocation [expr {$x + 3 * $site_width}] $y
puts [format "spoil: %s (%s) moved from x = %.3f to %.3f um at y = %.3f um" [$inst getName] \
  [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($x + 3 * $site_width) / $dbu}] \
  [expr {double($y) / $dbu}]]

write_db $::env(OUT)
