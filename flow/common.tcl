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
  global kit_dir
  source $kit_dir/setRC.tcl
  # clock nets are estimated on M5, whose resistance is well below the kit's clock default
  set_wire_rc -clock -layer M5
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
