source flow/config.tcl
source flow/common.tcl
set build $::env(BUILD)
set edit_file $::env(ECO_EDITS)

read_db $::env(ECO_START)
set block [ord::get_db_block]
file mkdir $build/reports

# edit list
# Every edit is checked against the database as the earlier lines leave it, and the whole list is
# refused before anything changes. Only net, connect and disconnect leave the base layers alone.
proc refuse {number line reason} {
  error "metal_eco: line $number ($line): $reason"
}

proc signal_pin {inst_name pin_name number line} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} { refuse $number $line "no instance $inst_name" }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} { refuse $number $line "[[$inst getMaster] getName] has no pin $pin_name" }
  if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} { refuse $number $line "$pin_name is a supply pin" }
  return $iterm
}

set edits {}
set pin_nets [dict create]
set new_nets {}
set number 0
set input [open $edit_file]
while {[gets $input line] >= 0} {
  incr number
  set line [string trim [regsub {#.*} $line ""]]
  if {$line eq ""} continue
  set words [regexp -all -inline {\S+} $line]
  set verb [lindex $words 0]
  switch -- $verb {
    net {
      if {[llength $words] != 2} { refuse $number $line "expected net NAME" }
      set name [lindex $words 1]
      if {[$block findNet $name] ne "NULL" || $name in $new_nets} { refuse $number $line "net $name exists" }
      lappend new_nets $name
    }
    disconnect {
      if {[llength $words] != 3} { refuse $number $line "expected disconnect INST PIN" }
      lassign $words verb inst_name pin_name
      set iterm [signal_pin $inst_name $pin_name $number $line]
      set net [expr {[dict exists $pin_nets $iterm] ? [dict get $pin_nets $iterm] : [$iterm getNet]}]
      if {$net eq "NULL"} { refuse $number $line "$inst_name/$pin_name is not connected" }
      dict set pin_nets $iterm NULL
    }
    connect {
      if {[llength $words] != 4} { refuse $number $line "expected connect INST PIN NET" }
      lassign $words verb inst_name pin_name net_name
      set iterm [signal_pin $inst_name $pin_name $number $line]
      set net [expr {[dict exists $pin_nets $iterm] ? [dict get $pin_nets $iterm] : [$iterm getNet]}]
      if {$net ne "NULL"} { refuse $number $line "$inst_name/$pin_name is on [$net getName], disconnect it first" }
      set target [$block findNet $net_name]
      if {$target eq "NULL" && $net_name ni $new_nets} { refuse $number $line "no net $net_name" }
      if {$target ne "NULL" && ([$target getSigType] in {POWER GROUND} || [$target isSpecial])} {
        refuse $number $line "$net_name is a supply net, use a tie cell"
      }
      dict set pin_nets $iterm $net_name
    }
    default {
      refuse $number $line "'$verb' is not a metal edit, only net, connect and disconnect are allowed"
    }
  }
  lappend edits $words
}
close $input
if {$edits eq ""} { error "metal_eco: $edit_file holds no edit" }
puts "metal_eco: [llength $edits] edits read from $edit_file"

# base layers before the edits
proc base_layers {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}
set start_cells [base_layers]

# edits
# The fill stays, since it has no signal pins and the router routes over it; taking it out would
# move base layers. dont_touch is lifted only on the cells and nets that the edits reach.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

set touched {}
set held {}
foreach words $edits {
  lassign $words verb inst_name pin_name net_name
  if {$verb eq "net"} {
    odb::dbNet_create $block $inst_name
    continue
  }
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set nets [list [$iterm getNet]]
  if {$verb eq "connect"} { lappend nets [$block findNet $net_name] }
  foreach object [concat [list $inst] $nets] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  foreach net $nets {
    if {$net ne "NULL" && [lsearch -exact $touched $net] < 0} { lappend touched $net }
  }
  if {$verb eq "disconnect"} {
    $iterm disconnect
  } else {
    $iterm connect [$block findNet $net_name]
  }
}
foreach object $held {
  $object setDoNotTouch 1
}
puts "metal_eco: dont_touch lifted and set again on [llength $held] cells and nets"

# checks before writing
if {[base_layers] ne $start_cells} {
  error "metal_eco: the edits changed a cell, its master or its place"
}
foreach net $touched {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { incr drivers } else { incr loads }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
  }
  if {$drivers > 1} { error "metal_eco: net [$net getName] has $drivers drivers" }
  if {$drivers == 0 && $loads > 0} { error "metal_eco: net [$net getName] has loads and no driver" }
}
foreach net $touched {
  puts "metal_eco: touched [$net getName], [llength [$net getITerms]] pins"
}

# routing
# The touched nets lose their wires and are routed again from the incremental global route. The
# detailed router may also move neighbouring wires, which are metal too.
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "metal_eco: [llength $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $build/reports/6_eco_drc.rpt -output_maze $build/reports/6_eco_maze.log -verbose 1

set violations 0
if {[file exists $build/reports/6_eco_drc.rpt]} {
  set report [open $build/reports/6_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "metal_eco: $violations router violations"
if {[base_layers] ne $start_cells} {
  error "metal_eco: routing changed a cell, its master or its place"
}

# views
write_db $build/6_final.odb
write_def $build/6_final.def
set physical $tap_master
foreach cell $fill_cells {
  foreach vt {L R SL} {
    lappend physical [regsub {_L$} $cell _$vt]
  }
}
write_verilog -remove_cells $physical $build/6_final.v

# stream setup
# The layout tech file lists the LEFs relative to the DEF's folder, or KLayout drops the vias
# while streaming.
set template [open $layout_tech]
set tech [read $template]
close $template
set lefs ""
foreach lef [concat [list $tech_lef] $cell_lefs [list $macro_lef]] {
  append lefs "<lef-files>[exec realpath --relative-to=$build $lef]</lef-files>"
}
regsub {<lef-files>.*</lef-files>} $tech $lefs tech
set output [open $build/6_final.lyt w]
puts -nonewline $output $tech
close $output
set output [open $build/6_final.streams w]
puts $output [join $cell_gds " "]
close $output
