source flow/config.tcl
source flow/common.tcl
set build $::env(BUILD)
set top $::env(TOP)
set handoff $build/handoff
file mkdir $handoff

read_db $build/6_final.odb

# abstract
# Each layer that the block uses is obstructed across the block, so the top routes around it and
# joins only the pins.
write_abstract_lef -bloat_occupied_layers $handoff/$top.lef

# netlist without fill, decap and tap cells
set physical {}
foreach cell $fill_cells {
  foreach vt {L R SL} {
    lappend physical [regsub {_L$} $cell _$vt]
  }
}
lappend physical $tap_master
write_verilog -remove_cells $physical $handoff/$top.v

# parasitics
# The kit has one set of RC rules for every corner. Extraction drops the router's patches, so
# it comes after the other views.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $handoff/$top.spef
