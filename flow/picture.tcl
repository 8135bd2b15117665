# dumps the die, placed instances, macros and pins for flow/picture.py
read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set out [open $::env(PICTURE_TSV) w]
set die [$block getDieArea]
puts $out "die\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]\t$dbu"

# owners of the SRAMs and reset synchronizers
# An SRAM belongs to the unit that writes it. The reset synchronizers belong to no unit.
set owner {
  u_ibuf0 u_in_port u_ibuf1 u_in_port u_cbank0 u_const_loader u_cbank1 u_const_loader
  u_obuf0 u_out_stage u_obuf1 u_out_stage u_core_reset_sync {} u_apb_reset_sync {}
}

# Flattening names a register that drives a net of the top level after that net, so these
# registers carry no hierarchy. Each net is listed with the unit whose output it is in rtl/sru.sv.
set top_nets {
  u_sequencer {active_select cbank_rd_bank corr_index corr_issue corr_next_index corr_next_issue corr_parity mb_we mb_word
    operand_buffer operand_field operand_index operand_parity operand_source reducer_entry
    reducer_select reducer_tag reducer_valid seq_cbank_addr seq_cbank_bank seq_cbank_ce
    seq_ibuf_addr seq_ibuf_ce stage_coef stage_nq table_we table_word}
  u_in_port {frame_error in_ibuf_addr in_ibuf_wdata tile_fresh tile_full tile_select}
  u_const_loader {loader_addr loader_wdata loader_we rsp_error rsp_rdata rsp_valid select
    select_valid select_written}
  u_cdc {core_in_reset req_addr req_strb req_wdata req_write}
  u_reducer {modulus next_result_tag next_result_valid result_tag result_valid result_value}
  u_sk_correct {corr_product corrected_index corrected_valid corrected_value}
  u_out_stage {fill_buffer mark_buffer mark_nq stage_addr stage_busy stage_ce stage_wdata}
  u_out_port {obuf_full out_data port_obuf_addr}
  {} {apb_rst_n_sync core_rst_n_sync}
}
dict for {driver nets} $top_nets {
  foreach net $nets { dict set net_unit $net $driver }
}

# Flattening may also name a register after an input port of the unit that the register feeds.
set input_ports {
  {^g_lane\[\d\]\.u_lane\.operand$} u_broadcast
  {^g_lane\[\d\]\.u_lane\.(clear|last|stall)$} u_sequencer
  {^u_const_loader\.active_bank$} u_sequencer
  {^u_apb_regs\.xfer_rdata$} u_cdc
}

proc unit_of {name} {
  if {[regexp {^(g_lane\[\d\]|u_[a-z_]+[0-9]?)\.} $name -> prefix]} {
    return [expr {[dict exists $::owner $prefix] ? [dict get $::owner $prefix] : $prefix}]
  }
  return ""
}

# output ports by the unit that drives them, scan_out belongs to no unit
proc port_unit {name} {
  foreach {pattern unit} {out_* u_out_port in_ready u_in_port apb_* u_apb_regs} {
    if {[string match $pattern $name]} { return $unit }
  }
  return ""
}

# instances by kind
set comb {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[string match *WELLTAP* $type] || [string match *SPACER* $type] || [string match FILLER* [$master getName]] ||
      [string match DECAP* [$master getName]]} continue
  set name [string map {\\ ""} [$inst getName]]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set edge {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      set pin [$iterm getBBox]
      lappend edge [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
    }
    set low [lindex [lsort -integer -index 0 $edge] 0 0]
    set bottom [lindex [lsort -integer -index 1 $edge] 0 1]
    set high [lindex [lsort -integer -index 2 $edge] end 2]
    set top [lindex [lsort -integer -index 3 $edge] end 3]
    puts $out "macro\t$name\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]\t$low\t$bottom\t$high\t$top"
    set kind($inst) macro
    set unit($inst) [unit_of $name]
    continue
  }
  set area($inst) [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
  set place($inst) "[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"

  # spares and the revision ties are a class of their own
  if {[string match spare_* $name] || [string match u_apb_regs.u_revision.* $name]} {
    set kind($inst) spare
    set group($inst) spare
    set unit($inst) ""
    continue
  }

  # clock tree cells are found by the clock net on their input
  set clocked 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clocked 1
    }
  }
  set unit($inst) [unit_of $name]
  if {[string match ICG* [$master getName]]} {
    set kind($inst) register
    set group($inst) clock_gate
  } elseif {$clocked && [regexp {^(BUF|INV|HB)} [$master getName]]} {
    set kind($inst) clock
    set group($inst) clock
  } elseif {[$master isSequential]} {
    set kind($inst) register
    if {![regexp {\.} $name]} {
      set stem [lindex [split $name {[$}] 0]
      if {![dict exists $net_unit $stem]} { error "register $name has no hierarchy and its net $stem no unit" }
      set unit($inst) [dict get $net_unit $stem]
    }
    set stem [regsub {(\[\d+\])?\$.*$} $name ""]
    foreach {pattern driver} $input_ports {
      if {[regexp $pattern $stem]} { set unit($inst) $driver }
    }
    set group($inst) [expr {$unit($inst) eq "" ? "logic" : $unit($inst)}]
  } else {
    set kind($inst) logic
    lappend comb $inst
  }
}

# Every register, SRAM input pin and output port is a sink. A register counts once however
# many of its pins a cell reaches.
set sinks 0
proc sink_of {key owner} {
  if {![info exists ::sink($key)]} {
    set ::sink($key) [incr ::sinks]
    set ::sink_unit($::sink($key)) $owner
  }
  return $::sink($key)
}

# fanout of every logic cell
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK}} continue
  set drivers {}
  set loads {}
  set reached {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      if {$kind($inst) eq "logic"} { lappend drivers $inst }
      continue
    }
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
    switch $kind($inst) {
      logic { lappend loads $inst }
      register { lappend reached [sink_of $inst $unit($inst)] }
      macro { lappend reached [sink_of $iterm $unit($inst)] }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend reached [sink_of $bterm [port_unit [$bterm getName]]] }
  }
  foreach inst $drivers {
    lappend direct($inst) {*}$reached
    foreach load $loads {
      lappend fanout($inst) $load
      lappend fanin($load) $inst
    }
  }
}

# sinks reached by each logic cell, from the sinks backwards in topological order
set ready {}
foreach inst $comb {
  set pending($inst) [expr {[info exists fanout($inst)] ? [llength $fanout($inst)] : 0}]
  if {$pending($inst) == 0} { lappend ready $inst }
}
set done 0
while {[llength $ready]} {
  set next {}
  foreach inst $ready {
    set sets [expr {[info exists direct($inst)] ? $direct($inst) : {}}]
    if {[info exists fanout($inst)]} {
      foreach load $fanout($inst) { lappend sets {*}$reach($load) }
    }
    set reach($inst) [lsort -integer -unique $sets]
    incr done
    if {![info exists fanin($inst)]} continue
    foreach driver $fanin($inst) {
      if {[incr pending($driver) -1] == 0} { lappend next $driver }
    }
  }
  set ready $next
}
if {$done != [llength $comb]} { error "[expr {[llength $comb] - $done}] logic cells sit on combinational loops" }

# A cell without hierarchy serves the unit that owns more than half of the sinks that it
# reaches. Sinks of no unit do not vote, and a cell without a majority is shared.
foreach inst $comb {
  if {$unit($inst) ne ""} {
    set group($inst) $unit($inst)
    continue
  }
  array unset votes
  set total 0
  foreach reached $reach($inst) {
    if {$sink_unit($reached) eq ""} continue
    incr votes($sink_unit($reached))
    incr total
  }
  set group($inst) logic
  if {$total == 0} continue
  set group($inst) shared
  foreach {candidate share} [array get votes] {
    if {2 * $share > $total} { set group($inst) $candidate }
  }
}

# cells and shares by group
set cells 0
set cell_area 0
foreach inst [array names group] {
  puts $out "cell\t$group($inst)\t$place($inst)"
  dict incr count $group($inst)
  dict incr group_area $group($inst) $area($inst)
  incr cells
  incr cell_area $area($inst)
}
foreach name [lsort [dict keys $count]] {
  puts [format "picture: %-16s %6d cells %5.1f%%  area %5.1f%%" $name [dict get $count $name] \
    [expr {100.0 * [dict get $count $name] / $cells}] [expr {100.0 * [dict get $group_area $name] / $cell_area}]]
}

# block pins
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin\t[$bterm getName]\t[$box xMin]\t[$box yMin]\t[$box xMax]\t[$box yMax]"
    }
  }
}
close $out
