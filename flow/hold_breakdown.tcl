source flow/config.tcl
source flow/common.tcl
set odb $::env(HOLD_ODB)
set mode $::env(HOLD_MODE)
set table $::env(HOLD_TABLE)

read_db $odb
read_kit_liberty fast
set_kit_rc
set block [ord::get_db_block]

proc driver_of {net} {
  if {$net eq "NULL"} { return "" }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc is_hold_buffer {inst} {
  expr {$inst ne "" && [regexp {^(eco_)?hold_?[0-9]+$} [$inst getName]] &&
    [string match HB* [[$inst getMaster] getName]]}
}

# hold buffer trees
# Each tree starts at a buffer whose input is not driven by another hold buffer. Its sinks
# outside the tree are the endpoints that the tree serves.
set buffers {}
foreach inst [$block getInsts] {
  if {[is_hold_buffer $inst]} { lappend buffers $inst }
}
set trees {}
foreach inst $buffers {
  if {[is_hold_buffer [driver_of [[$inst findITerm A] getNet]]]} continue
  set count 0
  set sinks {}
  set stack [list $inst]
  while {$stack ne ""} {
    set buffer [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    incr count
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[is_hold_buffer [$iterm getInst]]} {
        lappend stack [$iterm getInst]
      } else {
        lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    foreach bterm [[[$buffer findITerm Y] getNet] getBTerms] {
      lappend sinks [$bterm getName]
    }
  }
  set port ""
  foreach bterm [[[$inst findITerm A] getNet] getBTerms] {
    set port [$bterm getName]
  }
  lappend trees [list $count $sinks $port]
}
puts "breakdown: [llength $buffers] hold buffers in [llength $trees] trees"

# slack without them
if {$buffers ne ""} {
  remove_buffers {*}[lmap inst $buffers { get_cells [$inst getName] }]
}
set ::clock_tree_built 1
if {$mode eq "flow"} { set ::scan_en_free 1 }
read_sdc constraints/[expr {$mode eq "flow" ? "func" : $mode}].sdc
if {[string match *5_* [file tail $odb]] || [string match *6_* [file tail $odb]]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# place in the clock tree
proc clock_leaf {inst} {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} { set clock_pin [$inst findITerm clk] }
  if {$clock_pin eq "NULL"} { return "" }
  driver_of [$clock_pin getNet]
}
proc clock_gate {leaf} {
  set inst $leaf
  while {$inst ne ""} {
    if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst getName] }
    set input [$inst findITerm A]
    if {$input eq "NULL"} break
    set inst [driver_of [$input getNet]]
  }
  return none
}

# clock of a register or SRAM, traced to its port
proc inst_clock {inst} {
  set net [[expr {[$inst findITerm CLK] ne "NULL" ? [$inst findITerm CLK] : [$inst findITerm clk]}] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [driver_of $net]
    if {$driver eq ""} break
    set input [$driver findITerm A]
    if {$input eq "NULL"} { set input [$driver findITerm CLK] }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return none
}
proc port_clock {name} {
  if {[string match in_* $name] || [string match out_* $name]} { return core_clk }
  if {[string match apb_* $name] || [string match scan_* $name]} { return apb_clk }
  return none
}

set out [open $table w]
puts $out "buffers\tendpoint\tkind\tslack_ps\tstartpoint\trelation\tlaunch_clock\tcapture_clock"
foreach tree $trees {
  lassign $tree count sinks port
  set endpoint [lindex $sinks 0]
  set slack ""
  foreach sink $sinks {
    set object [expr {[string first / $sink] >= 0 ? [get_pins $sink] : [get_ports $sink]}]
    set path [lindex [find_timing_paths -to $object -path_delay min -group_path_count 1] 0]
    if {$path eq ""} {
      set path [lindex [find_timing_paths -through $object -path_delay min -group_path_count 1] 0]
    }
    if {$path eq "" || [get_property $path slack] > 1e6} continue
    if {$slack eq "" || [get_property $path slack] < $slack} {
      set slack [get_property $path slack]
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      set endpoint $sink
    }
  }

  # endpoint kind
  if {$port ne ""} {
    set kind input_port
  } elseif {[string first / $endpoint] < 0} {
    set kind port
  } else {
    lassign [split $endpoint /] name pin
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      set kind sram
    } elseif {[string match ICG* $master]} {
      set kind gate_enable
    } elseif {$pin eq "SI"} {
      set kind scan_si
    } else {
      set kind functional_d
    }
  }

  if {$slack eq ""} {
    puts $out "$count\t$endpoint\t$kind\tuntimed\t-\tuntimed\t-\t-"
    continue
  }
  set start_name [get_full_name $start]
  if {[string first / [get_full_name $end]] < 0} {
    set capture_inst ""
    set capture [port_clock [get_full_name $end]]
  } else {
    set capture_inst [[sta::sta_to_db_pin $end] getInst]
    set capture [inst_clock $capture_inst]
  }
  if {[string first / $start_name] < 0} {
    set launch_inst ""
    set launch [port_clock $start_name]
  } else {
    set launch_inst [[sta::sta_to_db_pin $start] getInst]
    set launch [inst_clock $launch_inst]
  }

  # relation of launch and capture in the trees
  if {$launch ne $capture} {
    set relation across_trees
  } elseif {$launch_inst eq ""} {
    set relation from_port
  } elseif {[[$launch_inst getMaster] isBlock]} {
    set relation from_sram
  } elseif {$capture_inst eq ""} {
    set relation to_port
  } else {
    set launch_leaf [clock_leaf $launch_inst]
    set capture_leaf [clock_leaf $capture_inst]
    if {$launch_leaf ne "" && $launch_leaf eq $capture_leaf} {
      set relation same_leaf
    } elseif {[clock_gate $launch_leaf] ne [clock_gate $capture_leaf]} {
      set relation across_gate
    } else {
      set relation different_leaves
    }
  }
  puts $out [format "%d\t%s\t%s\t%.1f\t%s\t%s\t%s\t%s" $count $endpoint $kind $slack $start_name $relation $launch $capture]
}
close $out
puts "breakdown: table $table"
