# dumps each placed instance as a box with its group, for flow/picture.py
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out [open $::env(PICTURE_TSV) w]
set die [$block getDieArea]
puts $out "die\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]\t$dbu"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[string match *WELLTAP* $type] || [string match *SPACER* $type] || [string match FILLER* [$master getName]] ||
      [string match DECAP* [$master getName]]} continue
  set name [string map {\\ ""} [$inst getName]]
  if {[$master isBlock]} {
    set group macro
  } elseif {[string match ICG* [$master getName]]} {
    set group clock_gate
  } elseif {[string match *BUF* [$master getName]] && [[$inst getITerm [lindex [$master getMTerms] 0]] isClocked]} {
    set group clock
  } elseif {[regexp {^(g_lane\[\d\]|u_[a-z_]+[0-9]?)\.} $name -> prefix]} {
    set group $prefix
  } else {
    set group logic
  }
  set box [$inst getBBox]
  puts $out "$group\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
}
close $out
