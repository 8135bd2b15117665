set build $::env(BUILD)
set top $::env(TOP)
set handoff $::env(HANDOFF_DIR)

read_db $build/6_final.odb
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  lappend ports [$bterm getName]
}
set failed 0

# every view written
set libs {}
foreach corner {SS TT FF} {
  lappend libs ${top}_$corner.lib ${top}_shift_$corner.lib
}
foreach view [list $top.gds $top.lef $top.v $top.spef {*}$libs func.sdc func_1g1.sdc shift.sdc] {
  if {![file exists $handoff/$view] || [file size $handoff/$view] == 0} {
    puts "FAIL $view is missing or empty"
    set failed 1
  }
}

proc read_view {view} {
  set input [open $::handoff/$view]
  set text [read $input]
  close $input
  return $text
}

proc captures {pattern text} {
  set found {}
  foreach {match capture} [regexp -all -line -inline $pattern $text] {
    lappend found $capture
  }
  return $found
}

proc compare_pins {view cell pins} {
  global ports failed
  set missing {}
  foreach port $ports {
    if {$port ni $pins} { lappend missing $port }
  }
  set extra {}
  foreach pin $pins {
    if {$pin ni $ports} { lappend extra $pin }
  }
  if {!$cell} {
    puts "FAIL $view has no cell $::top"
    set failed 1
  } elseif {[llength $pins] != [llength $ports] || [llength $missing] || [llength $extra]} {
    puts "FAIL $view has [llength $pins] pins for [llength $ports] ports, missing {$missing}, extra {$extra}"
    set failed 1
  } else {
    puts "handoff: $view has [llength $pins] pins"
  }
}

# abstract pins, supplies included
if {[file exists $handoff/$top.lef]} {
  set text [read_view $top.lef]
  set cell [regexp -line "^MACRO $top\$" $text]
  compare_pins $top.lef $cell [captures {^  PIN (\S+)$} $text]
}

# abstract pins at the positions of the pin plan, which the floorplan fixed
set plan [odb::dbDatabase_create]
set plan_file [expr {[info exists ::env(FLOORPLAN_ODB)] ? $::env(FLOORPLAN_ODB) : "$build/2_floorplan.odb"}]
odb::read_db $plan $plan_file
set plan_block [[$plan getChip] getBlock]
set plan_dbu [$plan_block getDefUnits]

# abstract outline, the die of the floorplan
if {[file exists $handoff/$top.lef]} {
  set die [$plan_block getDieArea]
  set want [list [expr {[$die dx] / double($plan_dbu)}] [expr {[$die dy] / double($plan_dbu)}]]
  if {![regexp -line {^  SIZE ([0-9.]+) BY ([0-9.]+) ;} [read_view $top.lef] -> width height]
      || abs($width - [lindex $want 0]) > 0.0005 || abs($height - [lindex $want 1]) > 0.0005} {
    puts "FAIL $top.lef outline [expr {[info exists width] ? "$width x $height" : "not found"}], floorplan die [join $want { x }]"
    set failed 1
  } else {
    puts "handoff: $top.lef outline $width x $height um, the die of [file tail $plan_file]"
  }
}
if {[file exists $handoff/$top.lef]} {
  # first layer and rectangle of each pin, read line by line
  set pin_shapes [dict create]
  set name ""
  foreach line [split [read_view $top.lef] "\n"] {
    if {[regexp {^  PIN (\S+)$} $line -> name]} {
      set layer ""
      dict set pin_shapes $name {}
    } elseif {[regexp {^  END (\S+)$} $line]} {
      set name ""
    } elseif {$name eq "" || [dict get $pin_shapes $name] ne ""} {
      continue
    } elseif {$layer eq ""} {
      regexp {^\s+LAYER (\S+) ;} $line -> layer
    } elseif {[regexp {^\s+RECT\s+([-0-9. ]+) ;} $line -> rect]} {
      dict set pin_shapes $name [list $layer [string trim $rect]]
    }
  }
  set moved {}
  set compared 0
  foreach bterm [$plan_block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    # a missing pin is reported with the pin names above
    if {![dict exists $pin_shapes $name]} continue
    lassign [dict get $pin_shapes $name] layer rect
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set want [lmap corner [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$corner / double($plan_dbu)} }]
    set off 0
    foreach have $rect expected $want {
      if {$have eq "" || $expected eq "" || abs($have - $expected) > 0.0005} { set off 1 }
    }
    if {$off || $layer ne [[$box getTechLayer] getName]} {
      lappend moved $name
    }
    incr compared
  }
  if {[llength $moved]} {
    puts "FAIL $top.lef pins off the pin plan: {[join $moved]}"
    set failed 1
  } else {
    puts "handoff: $top.lef has all $compared signal pins at the positions of the pin plan"
  }
}

# every signal port named in the constraints of each mode and grade
foreach mode {func func_1g1 shift} {
  if {![file exists $handoff/$mode.sdc]} continue
  set named {}
  foreach list [captures {get_ports \{([^\}]*)\}} [read_view $mode.sdc]] {
    foreach name $list { dict set named $name 1 }
  }
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $named [$bterm getName]]} { lappend missing [$bterm getName] }
  }
  set extra [lmap name [dict keys $named] { if {$name in $ports} continue; set name }]
  if {[llength $missing] || [llength $extra]} {
    puts "FAIL $mode.sdc misses ports {$missing} and names unknown ports {$extra}"
    set failed 1
  } else {
    puts "handoff: $mode.sdc names all [dict size $named] signal ports"
  }
}

# timing model pins, bus bits one by one
foreach view $libs {
  if {![file exists $handoff/$view]} continue
  set text [read_view $view]
  set cell [regexp "cell \\(\"$top\"\\)" $text]
  compare_pins $view $cell [captures {\mpin\s*\(\s*"?([^")\s]+)"?\s*\)} $text]
}

# scan_en checked against the clocks in the shift models
foreach corner {SS TT FF} {
  set view ${top}_shift_$corner.lib
  if {![file exists $handoff/$view]} continue
  set text [read_view $view]
  if {![regexp -indices {pin\s*\(\s*"?scan_en"?\s*\)} $text where]} {
    puts "FAIL $view has no pin scan_en"
    set failed 1
    continue
  }
  # the pin's group ends where the next pin or bus starts
  set start [lindex $where 1]
  set end [string length $text]
  if {[regexp -indices -start $start {\n\s*(pin|bus)\s*\(} $text next]} {
    set end [lindex $next 0]
  }
  set body [string range $text $start $end]
  foreach type {setup_rising hold_rising} {
    set related [lsort -unique [captures "related_pin : \"?(\\w+)\"?;\\s*timing_type : $type;" $body]]
    if {![llength $related]} {
      puts "FAIL $view scan_en has no $type arc"
      set failed 1
    } else {
      puts "handoff: $view scan_en has $type arcs to [join $related {, }]"
    }
  }
}

if {$failed} {
  exit 1
}
puts "handoff: every view written, pins match the [llength $ports] ports of $top"
