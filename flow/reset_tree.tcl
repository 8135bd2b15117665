# core reset distribution
# The synchronized core reset reaches every synchronous reset in the core from one flop. Timing
# driven placement buffers it as a chain, so the buffers come out and a tree is built from the
# placed loads instead: clusters of about reset_leaf_loads loads, one buffer at the centre of
# each, then clusters of about reset_branch_loads buffers, level by level, until one buffer
# beside the synchronizer can drive the top level. Every load is the same number of levels deep.
set reset_flop [$block findInst $reset_synchronizer]
if {$reset_flop eq "NULL"} {
  error "no reset synchronizer $reset_synchronizer"
}
set reset_net [[$reset_flop findITerm QN] getNet]

proc tree_buffers {net} {
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend buffers $inst {*}[tree_buffers [[$inst findITerm Y] getNet]]
    }
  }
  return $buffers
}
set old_buffers [tree_buffers $reset_net]
if {$old_buffers ne ""} {
  remove_buffers {*}[lmap inst $old_buffers { get_cells [$inst getName] }]
}
set reset_net [[$reset_flop findITerm QN] getNet]
puts "reset_tree: [llength $old_buffers] placement buffers removed from [$reset_net getName]"

proc sta_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
# port gates
# out_valid, out_last and in_ready are their registers gated by the reset, and their path runs on
# to the pins within the port budget, so their gates stay out of the tree and get a branch of
# their own below.
set port_gates {}
foreach port $reset_port_gates {
  set driver [[[$block findBTerm $port] getNet] getFirstOutput]
  while {[regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  set gate_pins [lmap iterm [[$driver getInst] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] ne $reset_net} continue
    set iterm
  }]
  if {[llength $gate_pins] != 1} {
    error "reset_tree: the gate of $port, [[$driver getInst] getName], has no input on [$reset_net getName]"
  }
  dict lappend port_gates [expr {[string match $west_ports $port] ? "west" : "east"}] [lindex $gate_pins 0]
}
set port_gate_pins [concat {*}[dict values $port_gates]]

set points {}
foreach iterm [$reset_net getITerms] {
  if {[$iterm isInputSignal] && [lsearch -exact $port_gate_pins $iterm] < 0} {
    lappend points [concat [placed_center [$iterm getInst]] [list $iterm]]
  }
}
set loads [llength $points]

# k-means leaves some clusters far above the mean, so those are split again
proc bounded_clusters {points size} {
  set clusters {}
  foreach group [kmeans $points [expr {int(ceil([llength $points] / double($size)))}]] {
    set members [lindex $group 1]
    if {[llength $members] > 1.5 * $size} {
      lappend clusters {*}[kmeans $members [expr {int(ceil([llength $members] / double($size)))}]]
    } else {
      lappend clusters $group
    }
  }
  return $clusters
}

set level 0
set size $reset_leaf_loads
set buffers 0
while {[llength $points] > $size} {
  set next {}
  set largest 0
  set cell [lindex $reset_buffer_cells [expr {min($level, [llength $reset_buffer_cells] - 1)}]]
  foreach group [bounded_clusters $points $size] {
    lassign $group position members
    set largest [expr {max($largest, [llength $members])}]
    # the buffer and net names get a number appended
    set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap member $members { sta_pin [lindex $member 2] }] \
      -location $position -buffer_name reset_level$level -net_name reset_net_level$level]
    lappend next [concat $position [list [[$block findInst [get_full_name $buffer]] findITerm A]]]
    incr buffers
  }
  puts [format "reset_tree: level %d, %d buffers of %s, up to %d loads each" $level [llength $next] $cell $largest]
  set points $next
  set size $reset_branch_loads
  incr level
}

# root beside the synchronizer, whose own output is weak
insert_buffer -buffer_cell $reset_root_cell -load_pins [lmap point $points { sta_pin [lindex $point 2] }] \
  -location [placed_center $reset_flop] -buffer_name reset_root -net_name reset_net_root
incr buffers
incr level
puts "reset_tree: $loads loads, $level levels, $buffers buffers"

# Each side's port gates get a strong buffer beside the synchronizer and another beside the
# gates, so that the reset reaches the pins through two cells instead of the tree's levels.
lassign [placed_center $reset_flop] flop_x flop_y
dict for {side pins} $port_gates {
  set x [expr {[::tcl::mathop::+ {*}[lmap pin $pins { lindex [placed_center [$pin getInst]] 0 }]] / [llength $pins]}]
  set y [expr {[::tcl::mathop::+ {*}[lmap pin $pins { lindex [placed_center [$pin getInst]] 1 }]] / [llength $pins]}]
  set far [insert_buffer -buffer_cell $reset_port_cell -load_pins [lmap pin $pins { sta_pin $pin }] \
    -location [list $x $y] -buffer_name reset_port_$side -net_name reset_net_port_$side]
  set near [insert_buffer -buffer_cell $reset_port_cell \
    -load_pins [get_pins [get_full_name $far]/A] -location [list $flop_x $flop_y] \
    -buffer_name reset_port_root_$side -net_name reset_net_port_root_$side]
  puts [format "reset_tree: %s port gates %s, %.1f um from the synchronizer" $side \
    [join [lmap pin $pins { [$pin getInst] getName }] ", "] [expr {abs($x - $flop_x) + abs($y - $flop_y)}]]
}
