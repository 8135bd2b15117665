source flow/config.tcl
source flow/common.tcl
set corner $::env(ARRIVAL_CORNER)

read_db $::env(ARRIVAL_ODB)
read_kit_liberty $corner
set_kit_rc
set ::clock_tree_built 1
read_flow_sdc

# parasitics
# Without a SPEF the clock nets are estimated as the global-route stage left them, from the
# guides that its database keeps.
if {[info exists ::env(ARRIVAL_SPEF)]} {
  read_spef $::env(ARRIVAL_SPEF)
  set source extracted
} else {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_global_routing_layer_adjustment $signal_layers $layer_adjustment
  estimate_parasitics -global_routing
  set source estimate
}

# The late arrival is the capture clock of a hold check, the early one its launch clock.
set failed 0
proc arrival {pin edge} {
  set value [get_property $pin arrival_${edge}_rise]
  if {$value eq "" || ![string is double $value] || abs($value) > 1e6} { return "" }
  return $value
}

# sram clock pins
set block [ord::get_db_block]
foreach {name x y orient} $macro_places {
  set pin ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master && [lindex [split [$inst getName] .] 0] eq $name} {
      set pin [get_pins -quiet [$inst getName]/clk]
    }
  }
  if {$pin eq ""} {
    puts "FAIL sram_clock: no clk pin of $macro_master in $name"
    incr failed
    continue
  }
  set late [arrival $pin max]
  set early [arrival $pin min]
  if {$late eq "" || $early eq "" || [get_property $pin clocks] eq ""} {
    puts "FAIL sram_clock: [get_full_name $pin] has no clock arrival"
    incr failed
    continue
  }
  lappend srams [get_full_name $pin] $late $early
}

# core_clk register clock pins
set registers {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] ref_name] ne $macro_master} { lappend registers $pin }
}
set late_sum 0.0
set early_sum 0.0
foreach pin $registers {
  set late [arrival $pin max]
  set early [arrival $pin min]
  if {$late eq "" || $early eq ""} {
    puts "FAIL sram_clock: [get_full_name $pin] has no clock arrival"
    incr failed
    continue
  }
  set late_sum [expr {$late_sum + $late}]
  set early_sum [expr {$early_sum + $early}]
}
if {[llength $registers] == 0} {
  puts "FAIL sram_clock: no core_clk register clock pins"
  incr failed
}
if {$failed} {
  puts "FAIL sram_clock: $failed pins missing or without a clock arrival"
  exit 1
}
set register_late [expr {$late_sum / [llength $registers]}]
set register_early [expr {$early_sum / [llength $registers]}]

foreach {pin late early} $srams {
  puts [format "sram_clock: %s %s %-20s late %6.1f ps  early %6.1f ps  late minus register mean %5.1f ps" \
    $corner $source $pin $late $early [expr {$late - $register_late}]]
}
puts [format "sram_clock: %s %s %-20s late %6.1f ps  early %6.1f ps  (%d pins)" \
  $corner $source "register mean" $register_late $register_early [llength $registers]]
set check [dict get {slow max fast min} $corner]
puts [format "sram_clock: %s %s worst %s slack %.1f ps" $corner $source $check \
  [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $check]}]]
