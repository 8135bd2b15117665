source flow/config.tcl
source flow/common.tcl

set odb $::env(CLOCK_ODB)
set max_latency $::env(CLOCK_MAX_LATENCY_PS)
set max_skew $::env(CLOCK_MAX_SKEW_PS)
set corner $::env(CLOCK_CORNER)
set sdcs $::env(CLOCK_SDC)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# every pin of the clock tree, from the port through buffers, inverters and clock gates
proc tree_pins {port} {
  set pins {}
  set nets [list [[ord::get_db_block] findNet $port]]
  while {$nets ne ""} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      lappend pins $iterm
      if {[regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pins $output
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $pins
}

proc sta_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

read_db $odb
read_kit_liberty $corner
set_kit_rc
set block [ord::get_db_block]

# parasitics
set wired 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { incr wired }
}
if {$wired == 0} {
  puts "FAIL $odb is not routed"
  exit 1
}

# The extracted parasitics reach the timer only through a SPEF, so they are written and read back.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
set spef [file rootname $odb]_$corner.spef
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc [lindex $sdcs 0]

# every driver in the clock tree annotated
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set unannotated [utl::teeStringEnd]
if {![regexp {Found \d+ unannotated drivers} $unannotated]} {
  puts "FAIL no parasitic annotation report"
  exit 1
}
set bare [dict create]
foreach line [split $unannotated "\n"] {
  dict set bare [string trim $line] 1
}
set missing 0
foreach port $clock_ports {
  foreach iterm [tree_pins $port] {
    if {[$iterm isOutputSignal] && [dict exists $bare [get_full_name [sta_pin $iterm]]]} {
      incr missing
    }
  }
}
if {$missing > 0} {
  puts "FAIL $missing clock tree drivers without parasitics"
  exit 1
}

# clock-path slew limits, only where a constraint sets them
# With CLOCK_SLEW_ONLY the session checks the slew at one corner and in one mode and ends there.
if {[info exists ::env(CLOCK_SLEW_ONLY)]} {
  set limit $::env(CLOCK_SLEW_ONLY)
  set over 0
  foreach port $clock_ports {
    foreach iterm [tree_pins $port] {
      set slew [get_property [sta_pin $iterm] slew_max]
      if {$slew > $limit} {
        puts [format "FAIL slew %.1f ps at %s/%s, %s, %s" $slew [[$iterm getInst] getName] \
          [[$iterm getMTerm] getName] $corner [lindex $sdcs 0]]
        incr over
      }
    }
  }
  puts "clock slew at $corner in [lindex $sdcs 0]: $over pins over $limit ps"
  exit [expr {$over > 0}]
}

# core_clk sinks
# A sink is gated when a clock gate lies between it and the pin. Latency counts from the pin,
# so the port's own driver is left out.
set port_arrival [get_property [sta::get_port_pin [get_ports core_clk]] arrival_max_rise]
set rows {}
foreach iterm [tree_pins core_clk] {
  if {![$iterm isInputSignal]} continue
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    set kind sram
  } elseif {[string match ICG* $master]} {
    set kind gate
  } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
    continue
  } else {
    set kind register
  }
  set gated ungated
  set upstream [driver_of [$iterm getNet]]
  while {$upstream ne ""} {
    if {[string match ICG* [[$upstream getMaster] getName]]} {
      set gated gated
      break
    }
    set input [$upstream findITerm A]
    if {$input eq "NULL"} break
    set upstream [driver_of [$input getNet]]
  }
  set arrival [expr {[get_property [sta_pin $iterm] arrival_max_rise] - $port_arrival}]
  lappend rows [list $kind $gated $arrival "[$inst getName]/[[$iterm getMTerm] getName]"]
}

puts "core_clk arrival from the pin at the $corner corner, extracted parasitics (ps)"
puts [format "%-10s %-9s %6s %8s %8s" kind branch sinks earliest latest]
set failed 0
foreach group {{register ungated} {register gated} {sram ungated} {gate ungated}} {
  set arrivals {}
  foreach row $rows {
    if {[lrange $row 0 1] eq $group} { lappend arrivals [lindex $row 2] }
  }
  if {$arrivals eq ""} {
    if {[lindex $group 0] ne "gate"} {
      puts "FAIL no [lindex $group 1] [lindex $group 0] sinks"
      set failed 1
    }
    continue
  }
  set arrivals [lsort -real $arrivals]
  puts [format "%-10s %-9s %6d %8.1f %8.1f" {*}$group [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end]]
}

# registers and SRAMs count for skew and latency, the clock gates only for the table above
set sinks {}
foreach row $rows {
  if {[lindex $row 0] ne "gate"} { lappend sinks [lrange $row 2 3] }
}
set sinks [lsort -real -index 0 $sinks]
lassign [lindex $sinks 0] earliest earliest_pin
lassign [lindex $sinks end] latest latest_pin
set skew [expr {$latest - $earliest}]
puts [format "earliest %.1f ps at %s" $earliest $earliest_pin]
puts [format "latest %.1f ps at %s" $latest $latest_pin]
foreach {name value limit} [list "insertion delay" $latest $max_latency skew $skew $max_skew] {
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} { set failed 1 }
  puts [format "%s core_clk %s %.1f ps (limit %.1f)" $verdict $name $value $limit]
}

# clock-path slew, at every corner and in every mode whose constraints set a limit
foreach sdc $sdcs {
  set limit ""
  set file [open $sdc]
  foreach line [split [read $file] "\n"] {
    if {[string match *-clock_path* $line]} {
      regexp {^\s*set_max_transition\s+(?:-\S+\s+)*([0-9.]+)} $line -> limit
    }
  }
  close $file
  if {$limit eq ""} {
    puts "no clock-path slew limit in $sdc"
    continue
  }
  foreach slew_corner {slow typical fast} {
    set command [list env CLOCK_CORNER=$slew_corner CLOCK_SDC=$sdc CLOCK_SLEW_ONLY=$limit \
      openroad -exit -no_init flow/clock_check.tcl]
    if {[catch {exec {*}$command} output]} {
      set failed 1
    }
    puts [lindex [split [string trim $output] "\n"] end]
  }
}

exit $failed
