# the core reset net and the setup endpoints nearest a miss, at the slow corner
source flow/config.tcl
source flow/common.tcl

read_db $::env(RESET_ODB)
read_kit_liberty slow
set_kit_rc
if {[info exists ::env(RESET_SPEF)]} {
  set ::clock_tree_built 1
  read_flow_sdc
  read_spef $::env(RESET_SPEF)
} else {
  read_flow_sdc
  estimate_parasitics -placement
}
set block [ord::get_db_block]

# tree below the synchronizer
set reset_flop [$block findInst $reset_synchronizer]
if {$reset_flop eq "NULL"} {
  error "no reset synchronizer $reset_synchronizer"
}
set flops 0
set buffers 0
set depth 0
set worst 0.0
set output [get_pins [$reset_flop getName]/QN]
set source [expr {min([get_property $output arrival_max_rise], [get_property $output arrival_max_fall])}]
set pending [list [list [[$reset_flop findITerm QN] getNet] 0]]
while {$pending ne ""} {
  lassign [lindex $pending 0] net level
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend pending [list [[$inst findITerm Y] getNet] [expr {$level + 1}]]
      incr buffers
      continue
    }
    incr flops
    set depth [expr {max($depth, $level)}]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    if {$arrival > $worst} {
      set worst $arrival
      set worst_pin [get_full_name $pin]
    }
  }
}
puts [format "reset: %d loads, %d buffers, %d levels, worst delay %.1f ps from the synchronizer's output, at %s" \
  $flops $buffers $depth [expr {$worst - $source}] $worst_pin]

# flops with a synchronous reset
# Synthesis names each flop by its generic type, and a synchronous reset shows as SDFF in it.
set gated 0
set plain 0
foreach inst [$block getInsts] {
  if {[regexp {\$_SDFF} [$inst getName]]} {
    incr gated
  } elseif {[regexp {\$_DFF} [$inst getName]]} {
    incr plain
  }
}
puts "reset: $gated flops with a synchronous reset, $plain without"

# setup endpoints nearest a miss
set starts [dict create]
set paths [sta::find_timing_paths -path_delay max -group_path_count 50 -endpoint_path_count 1 -sort_by_slack]
foreach path [lrange $paths 0 49] {
  dict incr starts [get_full_name [get_property $path startpoint]]
}
puts [format "reset: worst setup %.1f ps, the 50 worst endpoints by start point:" \
  [expr {1e12 * [sta::worst_slack_cmd max]}]]
foreach {start count} [lsort -stride 2 -index 1 -integer -decreasing $starts] {
  puts "reset:   $count $start"
}
