source flow/config.tcl
source flow/common.tcl
set build $::env(BUILD)

read_db $build/3_gpl.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# placed cells and registers by unit
set cells {}
set registers [dict create]
set keepouts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set box [$inst getBBox]
    lassign $macro_halo halo_x halo_y
    lappend keepouts [list [expr {[$box xMin] / double($dbu) - $halo_x}] [expr {[$box yMin] / double($dbu) - $halo_y}] \
      [expr {[$box xMax] / double($dbu) + $halo_x}] [expr {[$box yMax] / double($dbu) + $halo_y}]]
    continue
  }
  if {[$master getType] ne "CORE" || [string match TAPCELL* [$master getName]]} continue
  set position [placed_center $inst]
  lappend cells $position
  if {![$master isSequential]} continue
  set name [string map {\\ ""} [$inst getName]]
  dict for {unit count} $spare_clusters {
    if {[string first "$unit." $name] == 0} {
      dict lappend registers $unit $position
      break
    }
  }
}
# Placement puts buffers beside the ports and the SRAM pins, so those count as cells too.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# cluster sites
# Each unit's clusters stand at the k-means centres of its registers. A site that falls inside
# a keep-out, with room for the cluster round it, moves out past the nearest edge.
proc free_site {x y} {
  global keepouts core_left core_bottom core_right core_top
  set x [expr {min(max($x, $core_left + 2.5), $core_right - 2.5)}]
  set y [expr {min(max($y, $core_bottom + 1.0), $core_top - 1.0)}]
  foreach box $keepouts {
    lassign $box x1 y1 x2 y2
    set x1 [expr {$x1 - 4.0}]
    set x2 [expr {$x2 + 4.0}]
    set y1 [expr {$y1 - 1.0}]
    if {$x <= $x1 || $x >= $x2 || $y <= $y1 || $y >= $y2} continue
    set moves [list [list [expr {$x - $x1}] $x1 $y] [list [expr {$x2 - $x}] $x2 $y] [list [expr {$y - $y1}] $x $y1]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  list $x $y
}
set sites {}
dict for {unit count} $spare_clusters {
  if {![dict exists $registers $unit]} {
    error "spares: no registers found for $unit"
  }
  set points [lmap position [dict get $registers $unit] { concat $position [list 0] }]
  set groups [kmeans $points [expr {min($count, [llength $points])}]]
  foreach group $groups {
    lappend sites [list $unit {*}[free_site {*}[lindex $group 0]]]
  }
}

# reach
# Every placed cell is within spare_reach (Manhattan) of a cluster, less a micron for
# legalization. The farthest cell gets a cluster of its own until that holds.
set nearest [lmap cell $cells { set cell inf }]
proc closer {site} {
  global cells nearest
  lassign $site unit site_x site_y
  set index 0
  foreach cell $cells {
    lassign $cell x y
    set distance [expr {abs($x - $site_x) + abs($y - $site_y)}]
    if {$distance < [lindex $nearest $index]} { lset nearest $index $distance }
    incr index
  }
}
foreach site $sites { closer $site }
for {set added 0} {$added < 100} {incr added} {
  set worst [tcl::mathfunc::max {*}$nearest]
  if {$worst <= $spare_reach - 1.0} break
  set cell [lindex $cells [lsearch -exact -real $nearest $worst]]
  set site [list reach {*}[free_site {*}$cell]]
  lappend sites $site
  closer $site
}
set worst [tcl::mathfunc::max {*}$nearest]
puts [format "spares: %d clusters, %d added for reach, every cell within %.1f um of one" [llength $sites] \
  $added $worst]
if {$worst > $spare_reach - 1.0} {
  error "spares: a cell lies [format %.1f $worst] um from the nearest cluster"
}

# clusters
# Cells go side by side in two rows at the site, the gates in the first and the flops and
# buffers in the second. Placement legalizes them where they are and then fixes them.
set scan_en [$block findNet scan_en]
set spare_cells {}
set cluster 0
foreach site $sites {
  lassign $site unit site_x site_y
  set clock [$block findNet [expr {$unit in $spare_apb_units ? "apb_clk" : "core_clk"}]]
  set low [odb::dbNet_create $block spare_${cluster}_low]
  set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_${cluster}_tie]
  [$tie findITerm L] connect $low
  set row_y [expr {$core_bottom + round(($site_y - $core_bottom) / $row_height) * $row_height}]
  set rows [list [list $tie] {}]
  foreach {kind master count} $spare_mix {
    for {set i 0} {$i < $count} {incr i} {
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_${cluster}_${kind}_$i]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        switch [[$iterm getMTerm] getName] {
          CLK { $iterm connect $clock }
          SE { $iterm connect $scan_en }
          SI {}
          default { $iterm connect $low }
        }
      }
      set row [expr {$kind in {flop buf2 buf4} ? 1 : 0}]
      lset rows $row [concat [lindex $rows $row] [list $inst]]
    }
  }
  foreach row $rows offset {0 1} {
    set width 0.0
    foreach inst $row {
      set width [expr {$width + [[$inst getMaster] getWidth] / double($dbu)}]
    }
    set x [expr {$site_x - $width / 2.0}]
    foreach inst $row {
      set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
      $inst setLocation [expr {round($x * $dbu)}] [expr {round(($row_y + $offset * $row_height) * $dbu)}]
      $inst setPlacementStatus PLACED
      lappend spare_cells [list $inst $cluster $unit]
      set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu)}]
    }
  }
  incr cluster
}

# revision field
# Each bit of the ID revision field is a tie cell from the RTL, kept apart by the placement
# stage. A tie of the other value goes beside it, so that the bit changes in metal only.
set revision {}
for {set bit 0} {$bit < 4} {incr bit} {
  set tie [$block findInst u_apb_regs.u_revision.u_bit_$bit]
  if {$tie eq "NULL"} {
    error "spares: revision bit $bit has no tie"
  }
  if {[$tie findITerm L] ne "NULL"} {
    lassign [list L $revision_tie_high H high] pin partner_master partner_pin value
  } else {
    lassign [list H $revision_tie_low L low] pin partner_master partner_pin value
  }
  set partner [odb::dbInst_create $block [$db findMaster $partner_master] spare_revision_$bit]
  [$partner findITerm $partner_pin] connect [odb::dbNet_create $block spare_revision_${bit}_$value]
  set box [$tie getBBox]
  $partner setLocation [$box xMax] [$box yMin]
  $partner setPlacementStatus PLACED
  lappend revision $tie $partner
  set load [lindex [lmap iterm [[[$tie findITerm $pin] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }] 0]
  lassign [placed_center $tie] x y
  lassign [placed_center [$load getInst]] load_x load_y
  puts [format "spares: revision bit %d tie at %.1f %.1f um, %.1f um from its load %s" $bit $x $y \
    [expr {abs($x - $load_x) + abs($y - $load_y)}] [[$load getInst] getName]]
}

# supplies first, since global_connect skips dont_touch cells; the spare flops stay free until
# the clock tree is built
global_connect
foreach item $spare_cells {
  set inst [lindex $item 0]
  if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
}
foreach inst $revision { $inst setDoNotTouch 1 }

set table [open $build/spares_gpl.tsv w]
puts $table "name\tmaster\tcluster\tunit"
foreach item $spare_cells {
  lassign $item inst cluster unit
  puts $table "[$inst getName]\t[[$inst getMaster] getName]\t$cluster\t$unit"
}
close $table

set area 0.0
foreach item $spare_cells {
  set master [[lindex $item 0] getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "spares: %d cells in %d clusters, %.1f um2" [llength $spare_cells] [llength $sites] $area]

write_db $build/3_spares.odb
