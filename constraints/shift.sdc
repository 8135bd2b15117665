# clocks
# the tester drives both clocks in phase at the shift rate, so they are one group here and no crossing exception applies
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan enable
# scan_en is not held here. It is timed with its port budget below at the shift period, into every
# SE pin, clock gate and scan output gate, and the functional paths are timed at that period too.

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports core_clk]
set_load 5 [all_outputs]
set_load 3 [get_ports in_ready]
set_load 10 [get_ports {out_valid out_last out_data[*]}]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the SRAM has a typical view only, so it gets twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

# input stream, west edge
set in_inputs [get_ports {in_valid in_last in_data[*]}]
set_input_delay {*}$core_outside -max 400 $in_inputs
set_input_delay {*}$core_outside -min 0 $in_inputs
set_output_delay {*}$core_outside -max 400 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports in_ready]

# output stream, east edge
set out_outputs [get_ports {out_valid out_last out_data[*]}]
set_output_delay {*}$core_outside -max 500 $out_outputs
set_output_delay {*}$core_outside -min 0 $out_outputs
set_input_delay {*}$core_outside -max 500 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports out_ready]

# apb, south edge
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 2500 $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max 2500 $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# scan, south edge
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$apb_outside -max 2500 $scan_inputs
set_input_delay {*}$apb_outside -min 0 $scan_inputs
set_output_delay {*}$apb_outside -max 2500 [get_ports scan_out[*]]
set_output_delay {*}$apb_outside -min 0 [get_ports scan_out[*]]

# resets
# core_rst_n and apb_rst_n are asynchronous and each enters its domain through a two-flop synchronizer, so only the wire to the first stage is bounded. The zero input delay only ties each to its clock.
set_input_delay 0 {*}$core_outside [get_ports core_rst_n]
set_input_delay 0 {*}$apb_outside [get_ports apb_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]
