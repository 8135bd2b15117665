source flow/config.tcl
source flow/common.tcl
set build $::env(BUILD)

read_db $build/5_eco.odb
read_kit_liberty {slow fast}
set_kit_rc
set ::clock_tree_built 1
read_flow_sdc
set block [ord::get_db_block]

foreach corner {slow fast} {
  read_spef -corner $corner $build/reports/5_eco.spef
}

# threshold recovery
# Cells change only between flavours of one footprint, so no wire moves and the extracted
# parasitics stay those of the routed block.
source flow/vt_recover.tcl

write_db $build/5_vt.odb
