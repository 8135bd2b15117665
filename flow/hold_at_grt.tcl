source flow/config.tcl
source flow/common.tcl
set build $::env(BUILD)

read_db $build/4_cts.odb
read_kit_liberty {slow fast}
set_kit_rc
# A tree balanced before the fitted clock estimate is read as its flow read it, with the clock wires
# of one layer (CLOCK_WIRE_LAYER=M5 for release 1.0). M5's resistance and capacitance given as
# numbers do not give the same delays.
if {[info exists ::env(CLOCK_WIRE_LAYER)]} { set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER) }
set ::clock_tree_built 1
read_flow_sdc
set_dont_use $dont_use
unset_dont_use $hold_buffers
set block [ord::get_db_block]

# hold buffers of the global-route stage
# They are the HB cells of 5_grt.odb that the tree's database lacks. Each is followed through the
# hold buffers behind it to the pins that it delays.
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $build/5_grt.odb
proc is_hold_buffer {inst} {
  expr {$inst ne "NULL" && [string match HB* [[$inst getMaster] getName]]}
}
set added {}
foreach inst [[[$routed_db getChip] getBlock] getInsts] {
  if {[is_hold_buffer $inst] && [$block findInst [$inst getName]] eq "NULL"} { lappend added $inst }
}
set sinks {}
foreach inst $added {
  set stack [list $inst]
  while {$stack ne ""} {
    set buffer [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    set net [[$buffer findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[is_hold_buffer [$iterm getInst]]} {
        lappend stack [$iterm getInst]
      } else {
        lappend sinks [list [$inst getName] [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend sinks [list [$inst getName] [get_ports [$bterm getName]]]
    }
  }
}
puts "hold_at_grt: [llength $added] hold buffers added at global route, [llength $sinks] pins behind them"

# The worst hold path through each pin is written in full, so that the clock arrivals at launch
# and capture can be read apart.
set report [open $::env(HOLD_REPORT) w]
proc report_sinks {stage} {
  global sinks report hold_margin macro_master
  set wns [expr {1e12 * [sta::worst_slack_scene [sta::find_scene fast] min]}]
  set counts {SRAM 0 crossing 0 other 0}
  foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $hold_margin] {
    set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {[get_full_name [get_property $path startpoint_clock]] ne [get_full_name [get_property $path endpoint_clock]]} {
      dict incr counts crossing
    } elseif {$cell ne "" && [get_property $cell ref_name] eq $macro_master} {
      dict incr counts SRAM
    } else {
      dict incr counts other
    }
  }
  puts [format "hold_at_grt: %s, hold WNS %.2f ps at the fast corner, endpoints under %s ps:\
    %d SRAM inputs, %d between core_clk and apb_clk, %d others" $stage $wns $hold_margin \
    [dict get $counts SRAM] [dict get $counts crossing] [dict get $counts other]]
  foreach sink $sinks {
    lassign $sink buffer pin
    utl::redirectStringBegin
    report_checks -through $pin -path_delay min -scenes fast -format full_clock_expanded -digits 2
    puts $report "STAGE $stage BUFFER $buffer PIN [get_full_name $pin]\n[utl::redirectStringEnd]"
  }
}

# after the tree, placement parasitics
estimate_parasitics -placement
report_sinks cts

# global route as the stage runs it, up to its hold repair
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -congestion_report_file $::env(HOLD_CONGESTION)
estimate_parasitics -global_routing
report_sinks grt
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
report_sinks grt_repaired
close $report

# The stage's hold repair is run once more, so that its count can be held against the stage's log.
mark_spare_flops 0
repair_timing -hold -hold_margin $hold_margin
