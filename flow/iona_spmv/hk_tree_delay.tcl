# Housekeeping tree delay
# In shift mode the housekeeping tree and the core tree of the same phase hang on one scan clock, and the chains
# cross between them. The core tree carries the delay that balances it against the lanes, so delay buffers at the
# housekeeping combiner's output make up the difference of the two subtrees.
source $::env(TOP_DIR)/clock_procs.tcl
set block [ord::get_db_block]
set hk_combiner [$block findInst u_hk_clock.u_cell]
set hk_phase $::combiner_phase([$hk_combiner getName])
set core_combiners {}
foreach name [array names ::combiner_phase] {
  set inst [$block findInst $name]
  if { $::combiner_phase($name) == $hk_phase && $inst ne $hk_combiner && ![[$inst getMaster] isBlock] } {
    lappend core_combiners $inst
  }
}

# Mean arrival at the registers below some combiners, counted from the scan clock port
proc subtree_latency { combiners clock } {
  sta::worst_slack_cmd max
  foreach combiner $combiners {
    set origin([$combiner getName]) [slow_arrival [get_pins [$combiner getName]/X] $clock]
  }
  set sum 0.0
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" || $iterm eq "" || [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    set combiner [::clock_pin_combiner $iterm]
    if { ![info exists origin($combiner)] } {
      continue
    }
    set time [slow_arrival $pin $clock]
    if { $time ne "" } {
      set sum [expr {$sum + $time - $origin($combiner) + $::scan_offset($combiner)}]
      incr count
    }
  }
  if { $count == 0 } {
    error "Housekeeping tree: no register found below [lmap combiner $combiners {$combiner getName}]"
  }
  return [expr {$sum / $count}]
}

# Measure the scan clock's arrival at each combiner
# The functional constraints hold the scan clocks at 0, so a probe clock on the shared port stands in for the
# shift clock while the arrivals are read, and is deleted again.
estimate_parasitics -placement
set scan_port [get_ports "scan_clk\[$hk_phase\]"]
unset_case_analysis $scan_port
create_clock -name scan_probe -period 40.0 $scan_port
set_propagated_clock [get_clocks scan_probe]
sta::worst_slack_cmd max
foreach combiner [concat $core_combiners $hk_combiner] {
  set ::scan_offset([$combiner getName]) [slow_arrival [get_pins [$combiner getName]/A1] scan_probe]
  if { $::scan_offset([$combiner getName]) eq "" } {
    error "Housekeeping tree: the scan clock does not reach [$combiner getName]"
  }
}
delete_clock [get_clocks scan_probe]
set_case_analysis 0 $scan_port

# Add buffers until the housekeeping subtree is as late as the core one in shift mode
set core_latency [subtree_latency $core_combiners clk]
set hk_latency [subtree_latency $hk_combiner hk_clk]
puts [format "Housekeeping tree: core subtree %.3f ns, housekeeping subtree %.3f ns, from the scan clock port" \
  [expr {1e9 * $core_latency}] [expr {1e9 * $hk_latency}]]
set location [$hk_combiner getLocation]
set x [expr {double([lindex $location 0]) / [$block getDbUnitsPerMicron]}]
set y [expr {double([lindex $location 1]) / [$block getDbUnitsPerMicron]}]
set added 0
while { $hk_latency < $core_latency - 0.05e-9 && $added < 80 } {
  set net [[$hk_combiner findITerm X] getNet]
  insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$net getName]] -location [list $x $y] \
    -buffer_name hk_tree_delay_$added -net_name hk_tree_delay_net_$added
  incr added
  estimate_parasitics -placement
  set hk_latency [subtree_latency $hk_combiner hk_clk]
}
puts [format "Housekeeping tree: added %d buffers, housekeeping subtree %.3f ns" $added [expr {1e9 * $hk_latency}]]
