source flow/config.tcl
source flow/common.tcl
set build $::env(BUILD)

read_db $build/3_stitch.odb
read_kit_liberty slow
set_kit_rc
read_flow_sdc
set_dont_use $dont_use
set block [ord::get_db_block]

# every endpoint constrained
utl::teeStringBegin
check_setup -unconstrained_endpoints
set unconstrained [string trim [utl::teeStringEnd]]
if {$unconstrained ne ""} {
  error "unconstrained endpoints"
}

# port buffers
# Each port that switches gets a buffer of its own beside the pin, so that the outside load and
# driver see one known cell.
buffer_ports

source flow/reset_tree.tcl

# repair at the slow corner
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $place_setup_margin -repair_tns 100
detailed_placement

# legalization moves cells off the places that the repair timed, so the paths that it spoiled are
# repaired once more and only the cells that this moves are legalized again
estimate_parasitics -placement
repair_timing -setup -setup_margin $place_setup_margin -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# Spares and the revision ties are fixed where they were legalized, so that no later stage
# moves them.
set table [open $build/spares.tsv w]
puts $table "name\tmaster\tx\ty"
set spares 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] && ![string match u_apb_regs.u_revision.u_bit_* $name]} continue
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts $table [format "%s\t%s\t%.3f\t%.3f" $name [[$inst getMaster] getName] \
    [expr {[$box xMin] / double([$block getDefUnits])}] [expr {[$box yMin] / double([$block getDefUnits])}]]
  incr spares
}
close $table
puts "place: $spares spares and revision ties fixed"

# macros inside the core, on the grid, fixed and apart
set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "macro [$inst getName] is not fixed"
  }
  set grid [[ord::get_db_tech] getManufacturingGrid]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $boxes {
    lassign $other name x1 y1 x2 y2
    if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
      error "macros [$inst getName] and $name overlap"
    }
  }
  lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# supplies
global_connect
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# results
estimate_parasitics -placement
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} { incr slvt }
}
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set metrics [open $build/3_place.metrics w]
puts $metrics [format "wns_ps %.1f" [expr {1e12 * $wns}]]
puts $metrics [format "tns_ps %.1f" [expr {1e12 * $tns}]]
puts $metrics "cells $cells"
puts $metrics [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
close $metrics
report_worst_slack -max
report_tns
report_design_area
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
puts "place: $cells cells, $slvt SLVT"

write_db $build/3_place.odb
