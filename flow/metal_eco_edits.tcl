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

proc read_edits {edit_file} {
  set block [ord::get_db_block]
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
  return $edits
}

# dont_touch is lifted only on the cells and nets that the edits reach, and set again after
proc apply_edits {edits} {
  set block [ord::get_db_block]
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
  return $touched
}
