source flow/config.tcl
source flow/common.tcl
set build $::env(BUILD)

read_db $build/3_gpl.odb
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

# north along the west half of a group and back south along the east half, so that each chain
# starts and ends near its ports on the south edge
proc order_chain {group} {
  set by_x [lsort -integer -index 1 [lmap inst $group { list $inst {*}[center $inst] }]]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  return [lmap item [concat $up $down] { lindex $item 0 }]
}

proc keep_off_end {chain} {
  global first_stage
  for {set i [expr {[llength $chain] - 1}]} {$i >= 0} {incr i -1} {
    if {![dict exists $first_stage [lindex $chain $i]]} {
      set last [lindex $chain $i]
      return [concat [lreplace $chain $i $i] [list $last]]
    }
  }
  error "chain holds only synchronizer stages"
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
  lappend chains [keep_off_end [order_chain $group]]
}
# chain 15 holds the apb_clk flops
lappend chains [keep_off_end [order_chain $apb_flops]]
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

# scan ports follow their chains
place_ports

write_db $build/3_stitch.odb
