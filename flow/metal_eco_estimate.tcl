source flow/config.tcl
source flow/common.tcl

# Slack at the register inputs that an edit list connects. With ECO_START the list is applied in
# memory to the start database, on wires estimated from the placement, so that hold buffers can
# be planned into the list; with ECO_FINAL the routed ECO database is read with its extracted
# parasitics. Nothing is written.
read_kit_liberty {slow fast}
if {[info exists ::env(ECO_FINAL)]} {
  read_db $::env(ECO_FINAL).odb
} else {
  read_db $::env(ECO_START)
  source flow/metal_eco_edits.tcl
  apply_edits [read_edits $::env(ECO_EDITS)]
}
set_kit_rc
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(ECO_FINAL)]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_FINAL).spef
  }
  set source "extracted"
} else {
  estimate_parasitics -placement
  set source "placement estimate"
}

# endpoints: every register D pin that the list connects
set endpoints {}
set input [open $::env(ECO_EDITS)]
while {[gets $input line] >= 0} {
  set words [regexp -all -inline {\S+} [regsub {#.*} $line ""]]
  if {[llength $words] != 4 || [lindex $words 0] ne "connect" || [lindex $words 2] ne "D"} continue
  set inst [[ord::get_db_block] findInst [lindex $words 1]]
  if {$inst ne "NULL" && [[$inst getMaster] isSequential]} {
    lappend endpoints [get_pins -of_objects [get_cells [lindex $words 1]] -filter "name == D"]
  }
}
close $input
if {$endpoints eq ""} { error "metal_eco_estimate: the list connects no register input" }

# a path group for each launching clock, so the worst is taken over the groups
proc worst_slack_to {pin check scene} {
  set worst ""
  foreach path [find_timing_paths -to $pin -path_delay $check -scenes $scene -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {$worst eq ""} { error "metal_eco_estimate: no $check path to [get_full_name $pin]" }
  return $worst
}

foreach pin $endpoints {
  set name [get_full_name $pin]
  set setup [worst_slack_to $pin max slow]
  set hold [worst_slack_to $pin min fast]
  puts [format "metal_eco_estimate: %s setup SS %.1f ps, hold FF %.1f ps (%s)" $name $setup $hold $source]
  report_checks -to $pin -path_delay max -scenes slow -format full_clock_expanded -digits 1
  report_checks -to $pin -path_delay min -scenes fast -format full_clock_expanded -digits 1
}
