yosys -import

source flow/config.tcl
set out $::env(BUILD)
set top $::env(TOP)

# slow-corner views, LVT first
set libs {}
foreach tag {LVT RVT SLVT} {
  foreach group {AO_ INVBUF_ OA_ SIMPLE_} {
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}${tag}_SS_nldm_*.lib.gz]
  }
  lappend libs {*}[glob $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_*.lib]
}
set flop_lib [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]

foreach lib [concat $libs $macro_lib] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

read_slang --top $top -D SYNTHESIS --compat=vcs --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $top

# no full-adder map: the kit's FAx1/HAxp5 cells are slow at 1 GHz, so ABC maps the adders
synth -top $top -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# flops keep their register names for equivalence and scan
splitnets
yosys rename -wire t:\$_*DFF*
yosys rename -wire t:\$_SDFF*

dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

setundef -zero

set lib_args {}
foreach lib $libs { lappend lib_args -liberty $lib }
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args -constr $constraints -D $::env(CORE_CLK_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

tee -o $out/1_synth_cells.rpt stat {*}$lib_args -liberty $macro_lib
write_verilog -noexpr -noattr -nohex -nodec $out/1_synth.v
