source flow/config.tcl
source flow/common.tcl
set build $::env(BUILD)

read_db $build/3_spares.odb
set block [ord::get_db_block]
set scan_en [$block findNet scan_en]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

# the net's source through buffers and inverters, plus clock gates on clock nets
proc source_of {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver [driver_of $net]
    if {$driver eq ""} { return {} }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [list inst $inst]
    }
    if {$net eq "NULL"} { return {} }
  }
}

# scan flops by clock domain
set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [source_of [[$inst findITerm CLK] getNet]]
  if {[lindex $root 0] ne "port" || [lindex $root 1] ni $clock_ports} {
    error "[$inst getName]: clock not traced to a clock port ($root)"
  }
  dict set domain $inst [lindex $root 1]
  lappend flops $inst
}

# A first synchronizer stage is fed from an asynchronous port or from a flop of the other domain.
# It may sit inside a chain, but never last, where its output would reach a port.
set first_stage [dict create]
foreach inst $flops {
  set source [source_of [[$inst findITerm D] getNet]]
  lassign $source kind object
  if {($kind eq "port" && $object in $async_ports) ||
      ($kind eq "inst" && [dict exists $domain $object] && [dict get $domain $object] ne [dict get $domain $inst])} {
    dict set first_stage $inst 1
  }
}
puts "stitch: [dict size $first_stage] first synchronizer stages"
foreach inst [dict keys $first_stage] {
  puts "stitch:   [$inst getName]"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops behind one clock gate stay together, since a hop between two branches of the clock tree
# carries their skew into its hold check. Groups are taken from south to north by their mean
# position, and each group runs north along its west half and back south along its east half.
proc clock_gate_of {inst} {
  set driver [driver_of [[$inst findITerm CLK] getNet]]
  if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return [[$driver getInst] getName]
  }
  return ""
}
proc serpentine {group} {
  set by_x [lsort -integer -index 1 [lmap inst $group { list $inst {*}[center $inst] }]]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap item [concat $up $down] { lindex $item 0 }]
}
proc order_chain {group} {
  set by_gate [dict create]
  foreach inst $group {
    dict lappend by_gate [clock_gate_of $inst] $inst
  }
  set gates {}
  dict for {gate members} $by_gate {
    set sum 0.0
    foreach inst $members {
      set sum [expr {$sum + [lindex [center $inst] 1]}]
    }
    lappend gates [list $gate [expr {$sum / [llength $members]}]]
  }
  set chain {}
  foreach gate [lsort -real -index 1 $gates] {
    set chain [concat $chain [serpentine [dict get $by_gate [lindex $gate 0]]]]
  }
  return $chain
}

# The flop nearest scan_in[k] starts chain k. The flop nearest scan_out[k] that is not a first
# synchronizer stage ends it, since its output reaches the port.
proc port_center {name} {
  global block
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc nearest {chain name skip} {
  lassign [port_center $name] port_x port_y
  set best -1
  set best_distance inf
  set index 0
  foreach inst $chain {
    lassign [center $inst] x y
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$distance < $best_distance && ![dict exists $skip $inst]} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  if {$best < 0} {
    error "no flop can end the chain at $name"
  }
  return $best
}
proc end_at_ports {chain k} {
  global first_stage
  set first [nearest $chain "scan_in\[$k\]" {}]
  set chain [concat [list [lindex $chain $first]] [lreplace $chain $first $first]]
  set last [expr {[nearest [lrange $chain 1 end] "scan_out\[$k\]" $first_stage] + 1}]
  concat [lreplace $chain $last $last] [list [lindex $chain $last]]
}

# chains 0 to 14 split the core_clk flops into west-to-east strips of equal count
set core_flops [lsort -integer -index 1 [lmap inst $flops {
  if {[dict get $domain $inst] ne "core_clk"} continue
  list $inst {*}[center $inst]
}]]
set apb_flops [lmap inst $flops {
  if {[dict get $domain $inst] ne "apb_clk"} continue
  set inst
}]
set chains {}
set count [llength $core_flops]
for {set k 0} {$k < $core_chains} {incr k} {
  set first [expr {$k * $count / $core_chains}]
  set last [expr {($k + 1) * $count / $core_chains - 1}]
  set group [lmap item [lrange $core_flops $first $last] { lindex $item 0 }]
  lappend chains [end_at_ports [order_chain $group] $k]
}
# chain 15 holds the apb_clk flops
lappend chains [end_at_ports [order_chain $apb_flops] $core_chains]
if {[llength $chains] != $scan_chains} {
  error "[llength $chains] chains built, $scan_chains expected"
}

proc output_net {inst name} {
  global block
  set iterm [$inst findITerm QN]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block $name]
  }
  return [$iterm getNet]
}

# stitch
set db [ord::get_db]
set gate_master [$db findMaster $scan_gate_master]
set table [open $build/scan_chains.tsv w]
puts $table "chain\tposition\tinstance\tclock"
for {set k 0} {$k < $scan_chains} {incr k} {
  set chain [lindex $chains $k]
  set previous [[$block findBTerm "scan_in\[$k\]"] getNet]
  set position 0
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst scan_chain_${k}_$position]
    puts $table "$k\t$position\t[$inst getName]\t[dict get $domain $inst]"
    incr position
  }

  # the RTL ties scan_out low: its driver is removed and an AND with scan_en drives the port
  set port_net [[$block findBTerm "scan_out\[$k\]"] getNet]
  set driver [driver_of $port_net]
  if {$driver ne ""} {
    set tie [$driver getInst]
    $driver disconnect
    odb::dbInst_destroy $tie
  }
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$k]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_en
  [$gate findITerm Y] connect $port_net
  lassign [center [lindex $chain end]] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  puts "stitch: chain $k [dict get $domain [lindex $chain 0]] [llength $chain] flops"
}
close $table
global_connect

# chain balance
set sizes [lmap chain [lrange $chains 0 [expr {$core_chains - 1}]] { llength $chain }]
set spread [expr {double([tcl::mathfunc::max {*}$sizes] - [tcl::mathfunc::min {*}$sizes]) / [tcl::mathfunc::max {*}$sizes]}]
puts [format "stitch: core chains %d to %d flops, spread %.1f%%" \
  [tcl::mathfunc::min {*}$sizes] [tcl::mathfunc::max {*}$sizes] [expr {100.0 * $spread}]]
if {$spread > $chain_balance} {
  error "core chains differ by more than [expr {100 * $chain_balance}]%"
}

write_db $build/3_stitch.odb
