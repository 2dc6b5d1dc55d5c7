# Scan clock nets
# The functional constraints hold every scan_clk at 0, so repair_design leaves their nets, which cross the die
# to the lanes and the combiners, unbuffered. Free them for one repair, then hold them again. Every other net is
# kept out of that repair, because a scan clock that switches makes the phase clock nets behind the combiners
# look like long signal nets, and the repair would buffer them ahead of the clock tree.
set block [ord::get_db_block]
set scan_nets {}
foreach bterm [$block getBTerms] {
  if { ![string match {scan_clk\[*\]} [$bterm getName]] } {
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
set held {}
foreach net [$block getNets] {
  if { ![$net isDoNotTouch] && [lsearch -exact $scan_nets $net] < 0 } {
    $net setDoNotTouch 1
    lappend held $net
  }
}
puts "Scan clock nets: [llength $scan_nets] nets repaired, [llength $held] held"
unset_case_analysis [get_ports {scan_clk[*]}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_clk[*]}]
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
