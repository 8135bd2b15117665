source flow/config.tcl
source flow/common.tcl
set build $::env(BUILD)

read_db $build/5_route.odb
read_kit_liberty {slow fast}
set_kit_rc
set ::clock_tree_built 1
read_flow_sdc
set block [ord::get_db_block]
file mkdir $build/reports

# extracted parasitics, as at sign-off
foreach corner {slow fast} {
  read_spef -corner $corner $build/reports/5_route.spef
}

proc hold_misses {margin} {
  set pins {}
  foreach path [sta::find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $margin] {
    set pin [$path pin]
    if {[lsearch -exact $pins $pin] < 0} { lappend pins $pin }
  }
  return $pins
}
proc report_slack {label} {
  puts [format "eco: %s, setup %.1f ps at the slow corner, hold %.1f ps at the fast corner" $label \
    [expr {1e12 * [sta::worst_slack_scene [sta::find_scene slow] max]}] \
    [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]]
  puts "eco: $label, [sta::max_slew_violation_count] pins over the slew limit,\
    [sta::max_capacitance_violation_count] over the capacitance limit"
}
proc changed_cells {placed} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {![dict exists $placed $name] || [dict get $placed $name] ne $now} {
      lappend changed $inst
    }
  }
  return $changed
}
report_slack before

# slew and capacitance
# The routed wires of a net can load its driver more than the global route estimate did, so the
# limits are repaired again on the extracted view, with 10% to spare for the estimate of new nets.
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
report_check_types -max_slew -max_capacitance -violators
repair_design -slew_margin 10 -cap_margin 10
puts "eco: [llength [changed_cells $placed]] cells added or resized for slew and capacitance"

# setup
# Paths under eco_setup_margin are repaired on the extracted view, mostly by sizing, before the
# hold buffers, which must not undo it.
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
report_slack "after setup repair"
puts "eco: [llength [changed_cells $placed]] cells added or resized up to the setup repair"

# hold buffers
# Each endpoint that misses hold by less than eco_hold_margin gets one hold buffer in front of its
# pin, the smallest, in rounds. The routed wires of every net that the buffers or the
# legalizer touch are taken out and routed again.
unset_dont_use $hold_buffers
mark_spare_flops 0
set inserted 0
for {set round 0} {$round < $eco_rounds} {incr round} {
  set pins [hold_misses $eco_hold_margin]
  if {$pins eq ""} break
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      puts "eco: port [get_full_name $pin] left as it is"
      continue
    }
    # at the pin, since an SRAM's origin can lie far from its pins
    set box [[sta::sta_to_db_pin $pin] getBBox]
    insert_buffer -buffer_cell [lindex $hold_buffers 0] -load_pins [list $pin] \
      -location [list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]] \
      -buffer_name eco_hold_$inserted -net_name eco_hold_net_$inserted
    incr inserted
  }
  puts "eco: round $round, [llength $pins] endpoints under $eco_hold_margin ps"
}
mark_spare_flops 1
puts "eco: $inserted hold buffers"

set changed [llength [changed_cells $placed]]
if {$changed > 0} {
  detailed_placement
  set touched {}
  foreach inst [changed_cells $placed] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [lsearch -exact $touched $net] < 0} {
        lappend touched $net
      }
    }
  }
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $build/reports/5_eco_drc.rpt -verbose 1
  check_placement -verbose
}

# remaining violations
set violations 0
if {[file exists $build/reports/5_eco_drc.rpt]} {
  set report [open $build/reports/5_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "eco: $violations router violations"

write_db $build/5_eco.odb

if {$changed > 0} {
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $build/reports/5_eco.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build/reports/5_eco.spef
  }
  report_slack after
} else {
  file copy -force $build/reports/5_route.spef $build/reports/5_eco.spef
}
