source flow/config.tcl
source flow/common.tcl
set build $::env(BUILD)
set corner $::env(PORT_CORNER)

read_db $build/6_final.odb
read_kit_liberty $corner
set ::clock_tree_built 1
read_sdc constraints/func.sdc
read_spef $build/6_final.spef

# worst slack of the stream and APB ports, setup at the slow corner and hold at the fast one,
# at the core_clk period of the grade
set check [dict get {slow max fast min} $corner]
set period $::env(CORE_CLK_PS)
set failed 0
proc worst {label args} {
  global check period failed
  set path [lindex [find_timing_paths -path_delay $check -group_path_count 1 {*}$args] 0]
  if {$path eq ""} {
    puts "FAIL ports: $label has no path at $period ps"
    incr failed
    return
  }
  set slack [get_property $path slack]
  puts [format "ports: %d ps %-34s %s %7.1f ps  %s -> %s" $period $label $check $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  if {$slack < 0} {
    puts "FAIL ports: $label misses by [format %.1f [expr {-$slack}]] ps at $period ps"
    incr failed
  }
}
worst "in_valid, in_last, in_data to registers" -from [get_ports {in_valid in_last in_data[*]}]
worst "registers to in_ready" -to [get_ports in_ready]
worst "out_ready to registers" -from [get_ports out_ready]
worst "registers to out_valid, out_last, out_data" -to [get_ports {out_valid out_last out_data[*]}]
worst "APB inputs to registers" -from [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*]}]
worst "registers to apb_prdata, apb_pready, apb_pslverr" -to [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

if {$failed} {
  puts "FAIL ports: $failed port groups missed at $period ps"
  exit 1
}
