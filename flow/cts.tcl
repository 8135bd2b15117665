source flow/config.tcl
source flow/common.tcl
set build $::env(BUILD)

read_db $build/3_place.odb
read_kit_liberty {slow fast}
set_kit_rc
read_flow_sdc
set_dont_use $dont_use
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# core_clk sinks
# The SRAM clock pins come off the net before the tree is built, since the tree builder would
# give them a macro tree of their own, and are hung on the register tree afterwards.
set clock_net [$block findNet core_clk]
set gates {}
set registers {}
set srams {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    lappend srams $iterm
    $iterm disconnect
  } elseif {[string match ICG* [$master getName]]} {
    lappend gates $iterm
  } else {
    lappend registers $iterm
  }
}
puts "cts: [llength $gates] clock gates, [llength $registers] ungated registers, [llength $srams] SRAMs"

# clock gate clones
# A gate with more than gate_registers registers is cloned by position, each copy at the center
# of its share, so that the branch below every gate stays shallow. The copies share the enable
# and the test enable.
set clones {}
foreach iterm $gates {
  set gate [$iterm getInst]
  set net [[$gate findITerm GCLK] getNet]
  set points {}
  foreach sink [$net getITerms] {
    if {[$sink isInputSignal]} { lappend points [concat [placed_center [$sink getInst]] [list $sink]] }
  }
  if {[llength $points] <= $gate_registers} continue
  set index 0
  foreach group [kmeans $points [expr {int(ceil([llength $points] / double($gate_registers)))}]] {
    lassign $group position members
    if {$index == 0} {
      set copy $gate
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_$index]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set output [odb::dbNet_create $block [$net getName]_$index]
      $output setSigType CLOCK
      [$copy findITerm GCLK] connect $output
      foreach point $members {
        [lindex $point 2] disconnect
        [lindex $point 2] connect $output
      }
      lappend clones [$copy findITerm CLK]
    }
    lassign $position x y
    $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $copy setPlacementStatus PLACED
    incr index
  }
}
set gates [concat $gates $clones]
puts "cts: [llength $clones] clock gate copies"

# clock gates
# ICGx5 has the pin load of ICGx1, and drives the root of its branch harder.
foreach iterm $gates {
  [$iterm getInst] swapMaster [$db findMaster $gate_master]
}

# tree from the pin and below every clock gate
set tree_nets [list core_clk apb_clk]
foreach iterm $gates {
  lappend tree_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
}
set_dont_use {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_SL}
repair_clock_inverters
clock_tree_synthesis -clk_nets [join $tree_nets " "] -buf_list $clock_buffers \
  -root_buf $clock_root_buffer -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -dont_use_dummy_load {*}$clock_tree_args
unset_dont_use {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_SL}

# spare flops are dont_touch from here, since a dont_touch flop stops the tree builder
mark_spare_flops 1

# The tree builder delays the ungated registers by its own estimate of the gated branches. Its
# delay buffers come out again, since the branches are balanced on timing below.
set estimates {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    lappend estimates [get_cells [$inst getName]]
  }
}
if {$estimates ne ""} {
  remove_buffers {*}$estimates
}
puts "cts: [llength $estimates] delay buffers of the tree builder removed"

# sram clocks
# The SRAM clock pin is a large load at the far end of the macro, so each SRAM gets a buffer of
# its own beside the pin, fed one level above the nearest leaf of the ungated registers so that
# the long wire to it does not make it the latest sink.
set leaves {}
foreach iterm $registers {
  set leaf [driver_of [$iterm getNet]]
  if {$leaf ne "" && [lsearch -exact $leaves $leaf] < 0} {
    lappend leaves $leaf
  }
}
foreach iterm $srams {
  set box [$iterm getBBox]
  set x [expr {[$box xMin] / double($dbu)}]
  set y [expr {[$box yMin] / double($dbu)}]
  set best ""
  set best_distance inf
  foreach leaf $leaves {
    lassign [placed_center $leaf] leaf_x leaf_y
    set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set name [lindex [split [[$iterm getInst] getName] .] 0]
  set output [odb::dbNet_create $block clock_net_$name]
  $output setSigType CLOCK
  set inst [odb::dbInst_create $block [$db findMaster $clock_root_buffer] clock_buffer_$name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set source [[$best findITerm A] getNet]
  set parent [driver_of $source]
  if {$parent ne "" && [$parent findITerm A] ne "NULL"} {
    set source [[$parent findITerm A] getNet]
  }
  [$inst findITerm A] connect $source
  [$inst findITerm Y] connect $output
  $iterm connect $output
  puts [format "cts: %s fed beside %s, %.1f um away" [[$iterm getInst] getName] [$best getName] $best_distance]
}

# clock routing rule
# Every clock net that feeds another buffer or a clock gate routes at double spacing on the clock
# layers, with the default width, since M4 and M5 take only rectangles and a wider wire leaves
# steps where it meets a pin. M2 and M3 keep the default rule for pin access. Leaf nets, which feed
# only registers and SRAMs, keep the default rule. The rule is set before the tree is balanced, on
# the nets that the tree builder made, and again at the end on the delay buffers' nets.
set ndr_layers [string map {- :} $clock_layers]
create_ndr -name clock_trunk -spacing [list $ndr_layers *2]
proc assign_clock_rule {block} {
  set trunk_nets 0
  set leaf_nets 0
  set pending [list [$block findNet core_clk] [$block findNet apb_clk]]
  while {$pending ne ""} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set above 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend pending [[$inst findITerm GCLK] getNet]
        set above 1
      } elseif {[[$iterm getMTerm] getName] eq "A"} {
        lappend pending [[$inst findITerm Y] getNet]
        set above 1
      }
    }
    if {$above} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr trunk_nets
    } else {
      incr leaf_nets
    }
  }
  puts "cts: $trunk_nets clock nets above the leaves on clock_trunk, $leaf_nets leaf nets on the default rule"
}
assign_clock_rule $block

set ::clock_tree_built 1
read_flow_sdc
estimate_parasitics -placement

# leaf slew
# The tree builder can leave a leaf buffer tens of microns from its registers, most often on the
# apb_clk tree, whose crossing registers sit beside the core logic. A leaf whose slowest clock pin
# is over leaf_slew at the slow corner moves to the middle of its sinks. Nets into another buffer
# or an SRAM stay where the tree put them.
proc sink_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "A" || [[[$iterm getInst] getMaster] isBlock]} { return {} }
    lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  return $pins
}
proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf [driver_of $net]
  if {$leaf eq "" || [$leaf findITerm A] eq "NULL"} continue
  set pins [sink_pins $net]
  if {$pins eq "" || [worst_slew $pins] <= $leaf_slew} continue
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [placed_center [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $pins]
  puts [format "cts: leaf %s, %d sinks, %.1f ps, moved to %.1f %.1f" [$leaf getName] $count \
    [worst_slew $pins] [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  $leaf setLocation [expr {round($sum_x / $count * $dbu)}] [expr {round($sum_y / $count * $dbu)}]
  incr moved
}
estimate_parasitics -placement
puts "cts: $moved leaf buffers moved"

# balance
# A register behind a clock gate is balanced at the gate, an ungated register or SRAM at its
# leaf buffer. Each such point gets a chain of delay buffers in front of its input, sized from
# the latest arrival at its sinks, until every point is within one delay step of the latest.
proc balance_point {iterm} {
  set leaf [driver_of [$iterm getNet]]
  set inst $leaf
  while {$inst ne ""} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst findITerm CLK]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} break
    set inst [driver_of [$input getNet]]
  }
  return [$leaf findITerm A]
}

set sinks $srams
foreach inst [$block getInsts] {
  set iterm [$inst findITerm CLK]
  if {$iterm ne "NULL" && [string match SDF* [[$inst getMaster] getName]] && [$iterm getNet] ne "NULL"} {
    lappend sinks $iterm
  }
}
set points [dict create]
foreach iterm $sinks {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {[get_property [lindex [get_property $pin clocks] 0] name] ne "core_clk"} continue
  dict lappend points [balance_point $iterm] $pin
}
proc latest_arrivals {points} {
  set latest [dict create]
  dict for {point pins} $points {
    set arrival 0.0
    foreach pin $pins {
      set arrival [expr {max($arrival, [get_property $pin arrival_max_rise])}]
    }
    dict set latest $point $arrival
  }
  return $latest
}

# The step is the largest delay of one buffer, so that no chain overshoots the target.
set latest [latest_arrivals $points]
set target [tcl::mathfunc::max {*}[dict values $latest]]
foreach {point arrival} [lrange [lsort -stride 2 -index 1 -real -decreasing $latest] 0 9] {
  puts [format "cts: latest point %s/%s %.1f ps" [[$point getInst] getName] [[$point getMTerm] getName] $arrival]
}
set delays 0
for {set round 0} {$round < $balance_rounds} {incr round} {
  set inserted 0
  dict for {point arrival} [latest_arrivals $points] {
    set count [expr {int(($target - $arrival) / $delay_step)}]
    set inst [$point getInst]
    set pin [get_pins [$inst getName]/[[$point getMTerm] getName]]
    lassign [placed_center $inst] x y
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -buffer_cell $delay_buffer -load_pins $pin -location [list $x $y] \
        -buffer_name clock_delay_$delays -net_name clock_delay_net_$delays
      incr delays
      incr inserted
    }
  }
  estimate_parasitics -placement
  set arrivals [dict values [latest_arrivals $points]]
  puts [format "cts: balance round %d, %d delay buffers, points from %.1f to %.1f ps" $round $inserted \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  if {$inserted == 0} break
}

# apb_clk latency
# In shift mode the tester drives both clocks in phase, so every crossing path and every scan_in
# path has a hold check between the two trees. The apb_clk root gets delay buffers until the mean
# arrival at its registers meets that of the core_clk registers. Otherwise those paths would need
# a quarter of a nanosecond of hold buffers inside the 1 ns bound of the crossing.
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}
set core_pins [concat {*}[dict values $points]]
set apb_pins {}
foreach iterm $sinks {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {[get_property [lindex [get_property $pin clocks] 0] name] eq "apb_clk"} {
    lappend apb_pins $pin
  }
}
set apb_roots {}
foreach iterm [[$block findNet apb_clk] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend apb_roots [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}
lassign [placed_center [[lindex [[$block findNet apb_clk] getITerms] 0] getInst]] root_x root_y
set apb_delays 0
for {set round 0} {$round < $balance_rounds} {incr round} {
  set count [expr {int(([mean_arrival $core_pins] - [mean_arrival $apb_pins]) / $delay_step)}]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $delay_buffer -load_pins $apb_roots -location [list $root_x $root_y] \
      -buffer_name apb_clock_delay_$apb_delays -net_name apb_clock_delay_net_$apb_delays
    incr apb_delays
  }
  estimate_parasitics -placement
  puts [format "cts: apb_clk round %d, %d delay buffers, mean arrival %.1f ps against %.1f ps" $round $count \
    [mean_arrival $apb_pins] [mean_arrival $core_pins]]
  if {$count == 0} break
}

# repair
# Setup is repaired at the slow corner and hold at the fast one, where the hold buffers are
# allowed.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use $hold_buffers
mark_spare_flops 0
repair_timing -hold -hold_margin $hold_margin
mark_spare_flops 1
detailed_placement
optimize_mirroring
check_placement -verbose

# rule on the nets added since
assign_clock_rule $block

# results
estimate_parasitics -placement
write_metrics $build/4_cts.metrics
report_checks -path_delay max -scenes slow -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -fields {slew cap fanout} -digits 1
puts "cts: $delays delay buffers"

write_db $build/4_cts.odb
