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

# utilization of the fixed core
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
lassign $die_area die_left die_bottom die_right die_top
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
lassign $core_area core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

puts [format "floorplan: cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um, %d rows" \
  $die_width $die_height $core_width $core_height [expr {round($core_height / $row_height)}]]
puts [format "floorplan: utilization %.1f%%" [expr {100.0 * $utilization}]]

initialize_floorplan -site $site -die_area $die_area -core_area $core_area
source $kit_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# macros
set placed {}
foreach {name x y orientation} $macro_places {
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
  set macro_y $y
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  lappend placed [list [$inst getName] $x $y [expr {$x + $width}] [expr {$y + $macro_height}]]
  puts [format "floorplan: %s %s at %.3f %.3f" [$inst getName] $orientation $x $y]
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
  blockage [expr {max($core_left, $x1 - $halo_x)}] [expr {$y1 - $halo_y}] \
    [expr {min($core_right, $x2 + $halo_x)}] $y2
}

set edges [list $core_left $core_right]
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
# Every port is placed here once and fixed, and no later stage moves one.
set tech [ord::get_db_tech]
proc fix_pin {name layer x y width height} {
  global block dbu tech
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name not found"
  }
  if {[llength [$bterm getBPins]]} {
    error "port $name placed twice"
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] \
    [expr {round(($x - $width / 2.0) * $dbu)}] [expr {round(($y - $height / 2.0) * $dbu)}] \
    [expr {round(($x + $width / 2.0) * $dbu)}] [expr {round(($y + $height / 2.0) * $dbu)}]
  $bpin setPlacementStatus FIRM
}

# a bus in bit order, or the port itself
proc port_names {name} {
  global block
  if {[$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp {^(.*)\[([0-9]+)\]$} [$bterm getName] -> base index] && $base eq $name} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  if {$bits eq ""} {
    error "port $name not found"
  }
  lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

proc macro_pin_y {macro pin} {
  global block dbu
  foreach inst [$block getInsts] {
    if {[string match "*${macro}?u_ram" [$inst getName]]} {
      set box [[$inst findITerm $pin] getBBox]
      return [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
  }
  error "macro $macro not found"
}

# Bit i of a stream bus lies in line with pin i of its SRAM, so that each bit runs straight
# from the edge to the SRAM, and the stream controls follow the bus on the same pitch.
proc place_bus {x bus controls} {
  global pin_layer_horizontal pin_depth pin_width control_gap
  lassign $bus name macro macro_pin
  set index 0
  foreach port [port_names $name] {
    set y [macro_pin_y $macro "$macro_pin\[$index\]"]
    fix_pin $port $pin_layer_horizontal $x $y $pin_depth $pin_width
    incr index
  }
  set pitch [expr {[macro_pin_y $macro "$macro_pin\[1\]"] - [macro_pin_y $macro "$macro_pin\[0\]"]}]
  set y [expr {$y + ($control_gap - 1) * $pitch}]
  foreach port $controls {
    set y [expr {$y + $pitch}]
    fix_pin $port $pin_layer_horizontal $x $y $pin_depth $pin_width
  }
  puts [format "floorplan: %s from y %.3f um at a %.3f um pitch, controls to %.3f um" $name \
    [macro_pin_y $macro "$macro_pin\[0\]"] $pitch $y]
}
place_bus [expr {$pin_depth / 2.0}] $west_bus $west_controls
place_bus [expr {$die_width - $pin_depth / 2.0}] $east_bus $east_controls

# core_clk enters at the southwest corner, on the south edge.
set track_pitch [expr {[[$tech findLayer $pin_layer_vertical] getPitchX] / double($dbu)}]
set track_offset [lindex [[$block findTrackGrid [$tech findLayer $pin_layer_vertical]] getGridX] 0]
set track_offset [expr {$track_offset / double($dbu)}]
set clock_x [expr {$core_left + $clock_pin_offset}]
set clock_x [expr {$track_offset + round(($clock_x - $track_offset) / $track_pitch) * $track_pitch}]
fix_pin core_clk $pin_layer_vertical $clock_x 0.25 $pin_width 0.5

# South slots lie on the vertical pin layer's tracks. Chain k of the core_clk registers covers
# the k-th of 15 strips of the core, running north in its west half and back south in its east
# half, so scan_in[k] and scan_out[k] sit under the middle of those halves. The band follows
# from south_band_start, skipping taken slots.
set taken [dict create]
proc slot_of {x} {
  global track_offset south_pitch
  expr {int(round(($x - $track_offset) / $south_pitch))}
}
proc place_south {port slot} {
  global taken track_offset south_pitch pin_layer_vertical pin_width pin_depth
  while {[dict exists $taken $slot]} { incr slot }
  dict set taken $slot $port
  fix_pin $port $pin_layer_vertical [expr {$track_offset + $slot * $south_pitch}] [expr {$pin_depth / 2.0}] \
    $pin_width $pin_depth
  return $slot
}
foreach slot [list [expr {[slot_of $clock_x] - 1}] [slot_of $clock_x] [expr {[slot_of $clock_x] + 1}]] {
  dict set taken $slot core_clk
}
set strip [expr {$core_width / $core_chains}]
for {set k 0} {$k < $core_chains} {incr k} {
  place_south "scan_in\[$k\]" [slot_of [expr {$core_left + ($k + 0.25) * $strip}]]
  place_south "scan_out\[$k\]" [slot_of [expr {$core_left + ($k + 0.75) * $strip}]]
}
set slot [slot_of $south_band_start]
foreach name $south_band {
  foreach port [port_names $name] {
    set slot [place_south $port $slot]
  }
}
puts [format "floorplan: south band from x %.3f to %.3f um" $south_band_start [expr {$track_offset + $slot * $south_pitch}]]

set unplaced [lmap bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] || [$bterm getSigType] in {POWER GROUND}} continue
  $bterm getName
}]
if {$unplaced ne ""} {
  error "ports without a place in the pin plan: $unplaced"
}

# pin table, compared with the committed flow/pin_plan.tsv by the floorplan check
set table [open $build/pin_plan.tsv w]
puts $table "# pin plan of flow/floorplan.tcl in database units; make pin-plan copies it from the build"
puts $table "port\tlayer\tx1\ty1\tx2\ty2"
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $table "[$bterm getName]\t[[$box getTechLayer] getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
    }
  }
}
close $table

report_design_area
write_db $build/2_floorplan.odb
