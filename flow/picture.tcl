# dumps the die, placed instances, macros and pins for flow/picture.py
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out [open $::env(PICTURE_TSV) w]
set die [$block getDieArea]
puts $out "die\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]\t$dbu"

# standard cells by unit, macros with the extent of their signal pins
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[string match *WELLTAP* $type] || [string match *SPACER* $type] || [string match FILLER* [$master getName]] ||
      [string match DECAP* [$master getName]]} continue
  set name [string map {\\ ""} [$inst getName]]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set edge {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set pin [$iterm getBBox]
      lappend edge [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
    }
    set low [lindex [lsort -integer -index 0 $edge] 0 0]
    set bottom [lindex [lsort -integer -index 1 $edge] 0 1]
    set high [lindex [lsort -integer -index 2 $edge] end 2]
    set top [lindex [lsort -integer -index 3 $edge] end 3]
    puts $out "macro\t$name\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]\t$low\t$bottom\t$high\t$top"
    continue
  }

  # clock tree cells are found by the clock net on their input
  set clocked 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clocked 1
    }
  }
  if {[string match ICG* [$master getName]]} {
    set group clock_gate
  } elseif {$clocked && [regexp {^(BUF|INV|HB)} [$master getName]]} {
    set group clock
  } elseif {[regexp {^(g_lane\[\d\]|u_[a-z_]+[0-9]?)\.} $name -> prefix]} {
    set group $prefix
  } else {
    set group logic
  }
  puts $out "cell\t$group\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
}

# block pins
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin\t[$bterm getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
    }
  }
}
close $out
