source flow/config.tcl
source flow/common.tcl
set build $::env(BUILD)
set top $::env(TOP)
set handoff $build/handoff
set mode $::env(HANDOFF_MODE)
set name $::env(HANDOFF_NAME)

read_db $build/6_final.odb
set corners {slow typical fast}
read_kit_liberty $corners
foreach corner $corners {
  read_spef -corner $corner $handoff/$top.spef
}

# With every corner loaded, the reference pin that the SDC picks for the port budgets is the
# register nearest the mean arrival at all three, and write_sdc names it.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
write_sdc -no_timestamp $handoff/$name.sdc
