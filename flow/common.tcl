# liberty by corner
proc read_kit_liberty {corners} {
  global lib_dir macro_lib kit_dir
  source $kit_dir/liberty_suppressions.tcl
  define_corners {*}$corners
  foreach corner $corners {
    set tag [dict get {slow SS fast FF typical TT} $corner]
    foreach vt {LVT RVT SLVT} {
      foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib.gz
      }
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    # the SRAM has a typical view only, used at every corner
    read_liberty -corner $corner $macro_lib
  }
}

proc read_kit_lef {} {
  global tech_lef cell_lefs macro_lef
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  read_lef $macro_lef
}

proc set_kit_rc {} {
  global kit_dir clock_wire_rc
  source $kit_dir/setRC.tcl
  set_wire_rc -clock -resistance [lindex $clock_wire_rc 0] -capacitance [lindex $clock_wire_rc 1]
}

# The flow's SDC keeps scan_en free so that shift paths are timed and repaired. A name in it
# that matches nothing stops the stage.
proc read_flow_sdc {} {
  set ::scan_en_free 1
  if {![info exists ::clock_tree_built]} { set ::clock_tree_built 0 }
  utl::teeStringBegin
  read_sdc $::env(SDC)
  set log [utl::teeStringEnd]
  if {[regexp {STA-0366|STA-0471|not found|no valid objects} $log]} {
    error "the SDC names an object that does not exist"
  }
}

# slack by corner, setup at the slow one and hold at the fast one
proc write_metrics {file} {
  set metrics [open $file w]
  foreach {name corner check} {setup slow max hold fast min} {
    set scene [sta::find_scene $corner]
    puts $metrics [format "%s_wns_ps %.1f" $name [expr {1e12 * [sta::worst_slack_scene $scene $check]}]]
    puts $metrics [format "%s_tns_ps %.1f" $name [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $check]}]]
  }
  close $metrics
  puts [exec cat $file]
}

# placed centre of an instance in microns
proc placed_center {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDefUnits]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# k-means on positions, started from an even spread along x
proc kmeans {points count} {
  set points [lsort -real -index 0 $points]
  set centers {}
  for {set k 0} {$k < $count} {incr k} {
    lappend centers [lrange [lindex $points [expr {int(($k + 0.5) * [llength $points] / $count)}]] 0 1]
  }
  for {set pass 0} {$pass < 20} {incr pass} {
    set groups [lrepeat $count {}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance inf
      for {set k 0} {$k < $count} {incr k} {
        lassign [lindex $centers $k] center_x center_y
        set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
        if {$distance < $best_distance} {
          set best $k
          set best_distance $distance
        }
      }
      lset groups $best [concat [lindex $groups $best] [list $point]]
    }
    for {set k 0} {$k < $count} {incr k} {
      set group [lindex $groups $k]
      if {$group eq ""} continue
      set sum_x 0.0
      set sum_y 0.0
      foreach point $group {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
      }
      lset centers $k [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    }
  }
  set result {}
  foreach group $groups center $centers {
    if {$group ne ""} { lappend result [list $center $group] }
  }
  return $result
}

# Spare flops are dont_touch from the clock tree on. A hold repair must still put a buffer in
# front of a spare flop's scan input and stops on a dont_touch load, so it lifts the mark for
# the repair alone.
proc mark_spare_flops {value} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_*_flop_* [$inst getName]]} { $inst setDoNotTouch $value }
  }
}
