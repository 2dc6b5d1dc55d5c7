# Scan clock, scan mode and scan output nets
# The functional constraints hold every scan_clk and scan_mode at 0, so repair_design leaves their nets, which
# cross the die to the lanes, the combiners and the scan output gates, unbuffered. The scan_mode net reached
# 2.7 ns of slew that way, and the first scan output gate drove 2,250 um of wire to its port buffer. Free them
# for one repair, then hold them again. Every other net is kept out of that repair, because a scan clock that
# switches makes the phase clock nets behind the combiners look like long signal nets, and the repair would
# buffer them ahead of the clock tree.
set block [ord::get_db_block]
set scan_nets {}
foreach bterm [$block getBTerms] {
  if { ![string match {scan_clk\[*\]} [$bterm getName]] && [$bterm getName] ne "scan_mode" } {
    continue
  }
  set pending [list [$bterm getNet]]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend scan_nets $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [string match {sg13g2_buf_*} [[$inst getMaster] getName]] } {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
}

# Add each scan output's nets back to its gate
foreach bterm [$block getBTerms] {
  if { ![string match {scan_out\[*\]} [$bterm getName]] } {
    continue
  }
  set net [$bterm getNet]
  for { set depth 0 } { $depth < 8 && $net ne "NULL" } { incr depth } {
    lappend scan_nets $net
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![string match {sg13g2_buf_*} [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set held {}
foreach net [$block getNets] {
  if { ![$net isDoNotTouch] && [lsearch -exact $scan_nets $net] < 0 } {
    $net setDoNotTouch 1
    lappend held $net
  }
}
puts "Scan nets: [llength $scan_nets] nets repaired, [llength $held] held"
unset_case_analysis [get_ports {scan_clk[*] scan_mode}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_clk[*] scan_mode}]
foreach net $held {
  $net setDoNotTouch 0
}

# Buffer each lane's scan clock pin
# A strong buffer beside the pin keeps the lane's phase trees on a sharp edge.
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "iona_lane" } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { ![regexp {^scan_clk\[(\d+)\]$} $pin -> phase] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set stem "[$inst getName]_scan_clk_$phase"
    insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [[$iterm getNet] getName]] \
      -load_pins [get_pins [$inst getName]/$pin] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 10}]] \
      -buffer_name ${stem}_buffer -net_name ${stem}_net
  }
}
