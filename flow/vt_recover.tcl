set vt_start [clock milliseconds]
set vt_tolerance 0.1
set vt_block [ord::get_db_block]
set vt_db [ord::get_db]

# footprints
# A swap may leave no wire off a pin, so the slower twin must have exactly the size, pins, pin
# shapes and obstructions of the cell it replaces. The kit draws the threshold implants as
# obstructions, and those are the one difference allowed.
proc vt_footprint {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [list [$mterm getName] [lsort $shapes]]
  }
  set obstructions {}
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getType] ni {ROUTING CUT}} continue
    lappend obstructions [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  list [$master getWidth] [$master getHeight] [lsort $pins] [lsort $obstructions]
}

set vt_twins [dict create]
set vt_unmatched {}
proc vt_twin {name} {
  global vt_twins vt_db
  if {[dict exists $vt_twins $name]} { return [dict get $vt_twins $name] }
  set twin ""
  if {[regsub {_ASAP7_75t_SL$} $name _ASAP7_75t_L slower] || [regsub {_ASAP7_75t_L$} $name _ASAP7_75t_R slower]} {
    set master [$vt_db findMaster $slower]
    # a view at the slow and the fast corner
    if {$master ne "NULL" && [llength [get_lib_cells -quiet */$slower]] >= 2 &&
        [vt_footprint $master] eq [vt_footprint [$vt_db findMaster $name]]} {
      set twin $master
    } else {
      lappend ::vt_unmatched $name
    }
  }
  dict set vt_twins $name $twin
  return $twin
}

# cells left alone
# The clock tree is traced from the clock ports through buffers, inverters and clock gates, so
# that the tree builder's buffers, its wire buffers and the delay buffers are all found.
set vt_fixed [dict create]
set pending {}
foreach port $clock_ports {
  lappend pending [$vt_block findNet $port]
}
while {$pending ne ""} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[dict exists $vt_fixed [$inst getName]] || [$master isBlock] ||
        ([$master isSequential] && ![string match ICG* [$master getName]])} continue
    dict set vt_fixed [$inst getName] clock
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    }
  }
}
foreach net [$vt_block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { dict set vt_fixed [[$iterm getInst] getName] clock }
    }
  }
  # port buffers stay as placed, so that the outside driver and load see the cell they were given
  if {[llength [$net getBTerms]] > 0 && [$net getSigType] ni {POWER GROUND}} {
    foreach iterm [$net getITerms] { dict set vt_fixed [[$iterm getInst] getName] port }
  }
}
# Registers keep their threshold too, since a flop's clock pin load differs between flavours
# and would move the clock arrivals that the tree was balanced to. Spares and the revision ties
# are dont_touch and keep theirs.
foreach inst [$vt_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$master isSequential] ||
      [regexp {^(TIE|TAPCELL|FILLER|DECAP)} [$master getName]]} {
    dict set vt_fixed [$inst getName] kind
  } elseif {[$inst isDoNotTouch]} {
    dict set vt_fixed [$inst getName] dont_touch
  }
}

proc vt_slacks {inst} {
  set setup 1e30
  set hold 1e30
  foreach pin [get_pins -quiet -of_objects $inst] {
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  list $setup $hold
}

# The worst slack is read from the worst path of each group. sta::worst_slack_scene keeps its
# own incremental record of the worst endpoint, which held -410 ps for a scan input after a band
# was taken back while the pin's slack and every path through it read 826 ps.
proc vt_wns {} {
  set wns {}
  foreach {check scene} {max slow min fast} {
    set paths [sta::find_timing_paths -path_delay $check -scenes $scene -group_path_count 1 -endpoint_path_count 1]
    if {$paths eq ""} { error "vt_recover: no $check path at the $scene corner" }
    set worst 1e30
    foreach path $paths {
      set worst [expr {min($worst, 1e12 * [$path slack])}]
    }
    lappend wns $worst
  }
  return $wns
}

# endpoints under a limit, with their slack in ps
proc vt_endpoints {check scene limit} {
  set slacks [dict create]
  foreach path [sta::find_timing_paths -path_delay $check -scenes $scene -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $limit] {
    dict set slacks [get_full_name [$path pin]] [list [expr {1e12 * [$path slack]}] $path]
  }
  return $slacks
}

# pins over the slew or capacitance limit, by their names in the report
proc vt_electrical {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  set pins [dict create]
  foreach line [split $report \n] {
    if {[string match *(VIOLATED)* $line]} { dict set pins [lindex $line 0] 1 }
  }
  return $pins
}

lassign [vt_wns] setup_before hold_before
set electrical_before [vt_electrical]
set hold_limit [expr {max(0.0, $hold_before)}]
set setup_floor [vt_endpoints max slow $vt_margin]
set hold_floor [vt_endpoints min fast $hold_limit]
puts [format "vt_recover: before, setup WNS %.2f ps at the slow corner, hold WNS %.2f ps at the fast corner, margin %s ps" \
  $setup_before $hold_before $vt_margin]

# An endpoint fails when it falls under the limit, or when it was already under it and gets
# worse by more than vt_tolerance. Incremental delay calculation leaves differences of about
# 0.01 ps on paths that no swap touches, which would otherwise take back every batch. The swapped cells on its path, and those that load a net of the path, are undone.
proc vt_failures {swapped} {
  global vt_margin vt_tolerance vt_block vt_instances hold_limit setup_floor hold_floor electrical_before
  set undo [dict create]
  foreach {check scene limit floor} [list max slow $vt_margin $setup_floor min fast $hold_limit $hold_floor] {
    dict for {endpoint entry} [vt_endpoints $check $scene $limit] {
      lassign $entry slack path
      if {[dict exists $floor $endpoint] && $slack >= [lindex [dict get $floor $endpoint] 0] - $vt_tolerance} continue
      set found 0
      foreach pin [[$path path] pins] {
        set db_pin [sta::sta_to_db_pin $pin]
        if {$db_pin eq "NULL" || [$db_pin getNet] eq "NULL"} continue
        foreach iterm [concat [list $db_pin] [[$db_pin getNet] getITerms]] {
          set name [[$iterm getInst] getName]
          if {[dict exists $swapped $name]} {
            dict set undo $name 1
            set found 1
          }
        }
      }
      # a failure that no swapped cell near the path explains takes the whole batch back
      if {!$found} { return [dict keys $swapped] }
    }
  }
  # A slower cell drives its net with a slower edge, so a pin that comes over the slew or
  # capacitance limit takes back the swapped cells on its net.
  set electrical {}
  dict for {pin flag} [vt_electrical] {
    if {![dict exists $electrical_before $pin]} { lappend electrical $pin }
  }
  if {$electrical ne ""} {
    set nets [dict create]
    dict for {name previous} $swapped {
      foreach iterm [[$vt_block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
          dict lappend nets [string map {\\ {}} [[$other getInst] getName]]/[[$other getMTerm] getName] $name
        }
      }
    }
    foreach pin $electrical {
      if {![dict exists $nets $pin]} { return [dict keys $swapped] }
      foreach name [dict get $nets $pin] { dict set undo $name 1 }
    }
  }

  # every path through a swapped cell keeps the margin
  dict for {name previous} $swapped {
    lassign [vt_slacks [dict get $vt_instances $name]] setup hold
    if {$setup < $vt_margin || $hold < 0.0} { dict set undo $name 1 }
  }
  dict keys $undo
}

# batches by slack
# The cells with most slack go first, and the slack of the rest is read again after each batch,
# since every swap slows the paths through its neighbours too.
set vt_swapped [dict create]
set vt_undone [dict create]
set vt_tried 0
set vt_instances [dict create]
foreach band $vt_bands {
  set limit [expr {$vt_margin + $band}]
  # every slack is read before the first swap, since a read after a swap updates the timing
  set picked {}
  foreach inst [sta::network_leaf_instances] {
    set db_inst [sta::sta_to_db_inst $inst]
    set name [$db_inst getName]
    if {[dict exists $vt_fixed $name] || [dict exists $vt_undone $name]} continue
    set twin [vt_twin [[$db_inst getMaster] getName]]
    if {$twin eq ""} continue
    lassign [vt_slacks $inst] setup hold
    if {$setup < $limit || $hold < 0.0} continue
    lappend picked [list $name $inst $db_inst $twin]
  }
  set batch [dict create]
  foreach entry $picked {
    lassign $entry name inst db_inst twin
    dict set batch $name [[$db_inst getMaster] getName]
    dict set vt_instances $name $inst
    $db_inst swapMaster $twin
  }
  incr vt_tried [dict size $batch]

  set rounds 0
  while {[dict size $batch] > 0} {
    set failures [vt_failures $batch]
    if {$failures eq ""} break
    incr rounds
    # past eight rounds the rest of the batch goes back at once
    if {$rounds > 8} { set failures [dict keys $batch] }
    foreach name $failures {
      [$vt_block findInst $name] swapMaster [$vt_db findMaster [dict get $batch $name]]
      dict unset batch $name
      dict set vt_undone $name 1
    }
  }
  # a batch that leaves the block worse than allowed goes back whole
  lassign [vt_wns] setup hold
  if {$setup < min($vt_margin, $setup_before) - $vt_tolerance || $hold < $hold_before - $vt_tolerance} {
    puts [format "vt_recover: band %s ps took setup to %.2f ps and hold to %.2f ps, taken back" $limit $setup $hold]
    dict for {name previous} $batch {
      [$vt_block findInst $name] swapMaster [$vt_db findMaster $previous]
      dict set vt_undone $name 1
    }
    set batch [dict create]
    lassign [vt_wns] setup hold
  }
  dict for {name previous} $batch {
    if {![dict exists $vt_swapped $name]} { dict set vt_swapped $name $previous }
  }
  puts [format "vt_recover: band %s ps, %d of %d cells kept after %d undo rounds, setup WNS %.2f ps, hold WNS %.2f ps, %.0f s" \
    $limit [dict size $batch] [llength $picked] $rounds $setup $hold [expr {([clock milliseconds] - $vt_start) / 1000.0}]]
}

# final check
lassign [vt_wns] setup_after hold_after
set electrical_after [vt_electrical]
set electrical_new 0
dict for {pin flag} $electrical_after {
  if {![dict exists $electrical_before $pin]} { incr electrical_new }
}
if {$setup_after < min($vt_margin, $setup_before) - $vt_tolerance || $hold_after < $hold_before - $vt_tolerance ||
    $electrical_new > 0} {
  puts [format "vt_recover: setup WNS %.2f ps, hold WNS %.2f ps or %d new slew and capacitance violations are\
    worse than allowed, every swap undone" $setup_after $hold_after $electrical_new]
  dict for {name original} $vt_swapped {
    [$vt_block findInst $name] swapMaster [$vt_db findMaster $original]
  }
  set vt_swapped [dict create]
  lassign [vt_wns] setup_after hold_after
}

set kinds [dict create SL>L 0 L>R 0 SL>R 0]
dict for {name original} $vt_swapped {
  set now [[[$vt_block findInst $name] getMaster] getName]
  dict incr kinds [regsub {.*_ASAP7_75t_} $original {}]>[regsub {.*_ASAP7_75t_} $now {}]
}
puts "vt_recover: [dict get $kinds SL>L] SLVT to LVT, [dict get $kinds L>R] LVT to RVT,\
  [dict get $kinds SL>R] SLVT to RVT"
puts "vt_recover: $vt_tried swaps tried, [dict size $vt_undone] undone, [dict size $vt_fixed] cells left alone,\
  [llength $vt_unmatched] masters with no slower twin of the same footprint"
if {$vt_unmatched ne ""} {
  puts "vt_recover: no twin for [join [lsort $vt_unmatched] {, }]"
}
puts [format "vt_recover: setup WNS %.2f ps before, %.2f ps after, hold WNS %.2f ps before, %.2f ps after" \
  $setup_before $setup_after $hold_before $hold_after]
puts "vt_recover: [dict size $electrical_before] pins over the slew or capacitance limit before,\
  [dict size [vt_electrical]] after"
puts [format "vt_recover: %.1f s" [expr {([clock milliseconds] - $vt_start) / 1000.0}]]
