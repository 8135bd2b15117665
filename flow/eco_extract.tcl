source flow/config.tcl
source flow/common.tcl
set build $::env(BUILD)

# Extraction drops the router's patches from the database in memory, so it runs in a session of
# its own and the ECO reads its SPEF.
read_db $build/5_route.odb
file mkdir $build/reports
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/reports/5_route.spef
