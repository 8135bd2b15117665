source flow/config.tcl
source flow/common.tcl
set build $::env(BUILD)
set edit_file $::env(ECO_EDITS)

read_db $::env(ECO_START)
set block [ord::get_db_block]
file mkdir $build/reports

source flow/metal_eco_edits.tcl
set edits [read_edits $edit_file]

# base layers before the edits
proc base_layers {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
      [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $cells
}
set start_cells [base_layers]

# edits
# The fill stays, since it has no signal pins and the router routes over it; taking it out would
# move base layers.
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

set touched [apply_edits $edits]

# checks before writing
if {[base_layers] ne $start_cells} {
  error "metal_eco: the edits changed a cell, its master or its place"
}
foreach net $touched {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} { incr drivers } else { incr loads }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { incr drivers } else { incr loads }
  }
  if {$drivers > 1} { error "metal_eco: net [$net getName] has $drivers drivers" }
  if {$drivers == 0 && $loads > 0} { error "metal_eco: net [$net getName] has loads and no driver" }
}
foreach net $touched {
  puts "metal_eco: touched [$net getName], [llength [$net getITerms]] pins"
}

# routing
# The touched nets lose their wires and are routed again from the incremental global route. The
# detailed router may also move neighbouring wires, which are metal too.
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "metal_eco: [llength $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $build/reports/6_eco_drc.rpt -output_maze $build/reports/6_eco_maze.log -verbose 1

set violations 0
if {[file exists $build/reports/6_eco_drc.rpt]} {
  set report [open $build/reports/6_eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
puts "metal_eco: $violations router violations"
if {[base_layers] ne $start_cells} {
  error "metal_eco: routing changed a cell, its master or its place"
}

# views
write_db $build/6_final.odb
write_def $build/6_final.def
set physical $tap_master
foreach cell $fill_cells {
  foreach vt {L R SL} {
    lappend physical [regsub {_L$} $cell _$vt]
  }
}
write_verilog -remove_cells $physical $build/6_final.v

# stream setup
# The layout tech file lists the LEFs relative to the DEF's folder, or KLayout drops the vias
# while streaming.
set template [open $layout_tech]
set tech [read $template]
close $template
set lefs ""
foreach lef [concat [list $tech_lef] $cell_lefs [list $macro_lef]] {
  append lefs "<lef-files>[exec realpath --relative-to=$build $lef]</lef-files>"
}
regsub {<lef-files>.*</lef-files>} $tech $lefs tech
set output [open $build/6_final.lyt w]
puts -nonewline $output $tech
close $output
set output [open $build/6_final.streams w]
puts $output [join $cell_gds " "]
close $output
