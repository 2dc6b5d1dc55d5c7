# Scan clock nets
# The functional constraints hold every scan_clk at 0, so repair_design leaves their nets, which cross the die
# to the lanes and the combiners, unbuffered. Free them for one repair, then hold them again.
unset_case_analysis [get_ports {scan_clk[*]}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_clk[*]}]

# Buffer each lane's scan clock pin
# A strong buffer beside the pin keeps the lane's phase trees on a sharp edge.
set block [ord::get_db_block]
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
