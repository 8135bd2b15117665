source flow/config.tcl
source flow/common.tcl
set build $::env(BUILD)

read_kit_lef
read_kit_liberty slow
read_verilog $build/1_synth.v
link_design $::env(TOP)
set_kit_rc
read_flow_sdc

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# core size from the netlist
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {[llength $macros] != 6} {
  error "expected 6 macros, found [llength $macros]"
}

# The die is 1.5:1 with an even margin, except that the bottom margin grows by up to seven rows
# so that the north edge lands on the M4 track grid of the macro pins. Of the row counts near the
# estimate, the one closest to the target utilization is taken.
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set estimate [expr {round(sqrt($core_area / $aspect_ratio) / $row_height)}]
set best {}
for {set rows [expr {$estimate - 20}]} {$rows <= $estimate + 20} {incr rows} {
  set bottom_rows [expr {round($core_margin / $row_height)}]
  while {($bottom_rows + $rows) % 8} { incr bottom_rows }
  set core_bottom [expr {$bottom_rows * $row_height}]
  set core_height [expr {$rows * $row_height}]
  set core_top [expr {$core_bottom + $core_height}]
  set die_height [expr {$core_top + $core_margin}]
  set die_width [expr {round($aspect_ratio * $die_height / $site_width) * $site_width}]
  set core_width [expr {$die_width - 2.0 * $core_margin}]
  set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
  set miss [expr {abs($utilization - $target_utilization)}]
  if {$best eq "" || $miss < [lindex $best 0]} {
    set best [list $miss $core_bottom $core_top $core_width $core_height $die_width $die_height $utilization]
  }
}
lassign $best miss core_bottom core_top core_width core_height die_width die_height utilization
set core_right [expr {$core_margin + $core_width}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, aspect %.3f" \
  $die_width $die_height $core_width $core_height [expr {$die_width / $die_height}]]
puts [format "floorplan: utilization %.1f%%" [expr {100.0 * $utilization}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_bottom $core_right $core_top]
source $kit_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# macros
# Pairs stand back to back against the north edge. The west macro keeps its pins on the west (R0),
# the east one is mirrored (MY) so that its pins face east. Zone positions scale with the core width.
set scale [expr {$core_width / $nominal_core_width}]
set placed {}
foreach pair $macro_pairs {
  lassign $pair west east zone_x
  set x [expr {$core_margin + round($zone_x * $scale / $site_width) * $site_width}]
  foreach name [list $west $east] orientation {R0 MY} {
    set match {}
    foreach inst $macros {
      if {[string match "*$name?u_ram" [$inst getName]]} { lappend match $inst }
    }
    if {[llength $match] != 1} {
      error "macro $name: [llength $match] instances match"
    }
    set inst [lindex $match 0]
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set macro_height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set macro_y [expr {$core_top - $macro_height}]
    place_macro -macro_name [$inst getName] -location [list $x $macro_y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    lappend placed [list [$inst getName] $x $macro_y [expr {$x + $width}] $core_top]
    puts [format "floorplan: %s %s at %.3f %.3f" [$inst getName] $orientation $x $macro_y]
    set x [expr {$x + $width}]
  }
}

# keep-outs
# Each macro gets a hard halo that matches the row cut. A row segment narrower than
# min_row_width beside a macro would get no tap, so tapcell drops it and a blockage covers the gap.
proc blockage {x1 y1 x2 y2} {
  global block dbu
  odb::dbBlockage_create $block [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}

lassign $macro_halo halo_x halo_y
foreach macro $placed {
  lassign $macro name x1 y1 x2 y2
  blockage [expr {max($core_margin, $x1 - $halo_x)}] [expr {$y1 - $halo_y}] \
    [expr {min($core_right, $x2 + $halo_x)}] $y2
}

set edges [list $core_margin $core_right]
foreach macro $placed {
  lassign $macro name x1 y1 x2 y2
  lappend edges $x1 $x2
}
set edges [lsort -real $edges]
foreach {left right} $edges {
  if {$right - $left > 0.001 && $right - $left < $min_row_width} {
    blockage $left [expr {$macro_y - $halo_y}] $right $core_top
    puts [format "floorplan: gap %.2f to %.2f um blocked" $left $right]
  }
}

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width $min_row_width

# pins
# core_clk enters at the southwest corner, on the south edge. The others spread along their
# edges, and global placement moves them next to the logic that uses them.
place_pin -pin_name core_clk -layer $pin_layer_vertical \
  -location [list [expr {$core_margin + $clock_pin_offset}] 0] -pin_size {0.024 0.5} \
  -force_to_die_boundary
place_ports

report_design_area
write_db $build/2_floorplan.odb
