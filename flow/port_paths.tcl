source flow/config.tcl
source flow/common.tcl
set build $::env(BUILD)
set corner $::env(PORT_CORNER)
set mode [expr {[info exists ::env(PORT_MODE)] ? $::env(PORT_MODE) : "func"}]

read_db $build/6_final.odb
read_kit_liberty $corner
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_spef $build/6_final.spef

# worst slack of each port group, setup at the slow corner and hold at the fast one, at the
# core_clk period of the grade in func and at the shift period in shift
set check [dict get {slow max fast min} $corner]
set where [expr {$mode eq "shift" ? "shift" : "$::env(CORE_CLK_PS) ps"}]
set failed 0
proc worst {label args} {
  global check where failed
  set path [lindex [find_timing_paths -path_delay $check -group_path_count 1 {*}$args] 0]
  if {$path eq ""} {
    puts "FAIL ports: $label has no path at $where"
    incr failed
    return
  }
  set slack [get_property $path slack]
  puts [format "ports: %-7s %-48s %s %7.1f ps  %s -> %s" $where $label $check $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  if {$slack < 0} {
    puts "FAIL ports: $label misses by [format %.1f [expr {-$slack}]] ps at $where"
    incr failed
  }
}

if {$mode eq "shift"} {
  worst "scan_en to registers and clock gates" -from [get_ports scan_en] -to [all_registers -data_pins]
  worst "scan_en to scan_out" -from [get_ports scan_en] -to [get_ports scan_out[*]]
  worst "scan_in to registers" -from [get_ports scan_in[*]]
  worst "registers to scan_out" -from [all_registers -clock_pins] -to [get_ports scan_out[*]]
} else {
  worst "in_valid, in_last, in_data to registers" -from [get_ports {in_valid in_last in_data[*]}]
  worst "registers to in_ready" -to [get_ports in_ready]
  worst "out_ready to registers" -from [get_ports out_ready]
  worst "registers to out_valid, out_last, out_data" -to [get_ports {out_valid out_last out_data[*]}]
  worst "APB inputs to registers" -from [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*]}]
  worst "registers to apb_prdata, apb_pready, apb_pslverr" -to [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
}

if {$failed} {
  puts "FAIL ports: $failed port groups missed at $where"
  exit 1
}
