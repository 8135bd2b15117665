source flow/config.tcl
source flow/common.tcl

# Slack of the paths that an edit list makes, from the placement before any routing, so that hold
# buffers can be planned into the list. Nothing is written.
read_db $::env(ECO_START)
source flow/metal_eco_edits.tcl
set edits [read_edits $::env(ECO_EDITS)]
apply_edits $edits

read_kit_liberty {slow fast}
set_kit_rc
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# endpoints: every register input that the list connects
set endpoints {}
foreach words $edits {
  lassign $words verb inst_name pin_name
  if {$verb ne "connect"} continue
  set inst [[ord::get_db_block] findInst $inst_name]
  if {[[$inst getMaster] isSequential] && $pin_name eq "D"} {
    lappend endpoints [get_pins -of_objects [get_cells $inst_name] -filter "name == $pin_name"]
  }
}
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
  puts [format "metal_eco_estimate: %s setup SS %.1f ps, hold FF %.1f ps" $name $setup $hold]
  report_checks -to $pin -path_delay max -scenes slow -format full_clock_expanded -digits 1
  report_checks -to $pin -path_delay min -scenes fast -format full_clock_expanded -digits 1
}
