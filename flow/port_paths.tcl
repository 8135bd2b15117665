source flow/config.tcl
source flow/common.tcl
set build $::env(BUILD)
set corner $::env(PORT_CORNER)

read_db $build/6_final.odb
read_kit_liberty $corner
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $build/6_final.spef

# worst slack of the stream and APB ports, setup at the slow corner and hold at the fast one
set check [dict get {slow max fast min} $corner]
proc worst {label args} {
  global check
  set path [lindex [find_timing_paths -path_delay $check -group_path_count 1 {*}$args] 0]
  if {$path eq ""} {
    puts "ports: $label no path"
    return
  }
  puts [format "ports: %-34s %s %7.1f ps  %s -> %s" $label $check [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
worst "in_valid, in_last, in_data to registers" -from [get_ports {in_valid in_last in_data[*]}]
worst "registers to in_ready" -to [get_ports in_ready]
worst "out_ready to registers" -from [get_ports out_ready]
worst "registers to out_valid, out_last, out_data" -to [get_ports {out_valid out_last out_data[*]}]
worst "APB inputs to registers" -from [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*]}]
worst "registers to apb_prdata, apb_pready, apb_pslverr" -to [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
