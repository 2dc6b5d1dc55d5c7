# Early registers
# In capture mode every scan flop takes scan_en, so every register is a port register, and sign-off holds each
# one to 0.5 ns of the mean clock arrival at the slow corner. The tree builder balances each phase tree on its
# own, and the merge phase's registers came out up to 0.75 ns before the mean of all. After the phase trees are
# balanced (phase_balance.tcl), the registers over 0.3 ns early on each leaf net move behind a delay buffer at its
# driver, in up to twelve rounds. With 0.4 ns here, routing left the earliest registers 0.61 ns before the mean at
# sign-off. This delays only the outliers; whole phases are balanced at their combiners.
source $::env(TOP_DIR)/clock_procs.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set early_limit 0.3e-9

# Slow-corner arrival of clk at every register below a core combiner, by leaf net
proc leaf_arrivals {} {
  sta::worst_slack_cmd max
  set leaves [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" || $iterm eq "" || [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    set time [slow_arrival $pin clk]
    if { $time eq "" || [clock_pin_combiner $iterm] eq "" } {
      continue
    }
    dict lappend leaves [[$iterm getNet] getName] [list $time [get_full_name $pin]]
  }
  if { [dict size $leaves] == 0 } {
    error "Early registers: no register found below a combiner"
  }
  return $leaves
}

# Mean over every register
proc mean_arrival { leaves } {
  set sum 0.0
  set count 0
  dict for {name times} $leaves {
    foreach item $times {
      set sum [expr {$sum + [lindex $item 0]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

if { ![info exists ::clock_tune_extracted] } {
  estimate_parasitics -placement
}
set leaves [leaf_arrivals]
set mean [mean_arrival $leaves]
set added 0
for { set round 0 } { $round < 12 } { incr round } {
  set early {}
  dict for {name items} $leaves {
    set pins {}
    foreach item $items {
      if { [lindex $item 0] < $mean - $early_limit } {
        lappend pins [lindex $item 1]
      }
    }
    if { [llength $pins] > 0 } {
      lappend early $name $pins
    }
  }
  puts [format "Early registers: round %d, mean %.3f ns, %d leaf nets early" $round [expr {1e9 * $mean}] \
    [expr {[llength $early] / 2}]]
  if { [llength $early] == 0 } {
    break
  }
  foreach {name pins} $early {
    set driver [[$block findNet $name] getFirstOutput]
    lassign [$driver getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $name] -load_pins [get_pins $pins] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name ${::clock_cell_prefix}early_delay_$added -net_name ${::clock_cell_prefix}early_delay_net_$added
    incr added
  }
  if { ![info exists ::clock_tune_extracted] } {
    estimate_parasitics -placement
  }
  set leaves [leaf_arrivals]
  set mean [mean_arrival $leaves]
}
puts "Early registers: $added delay buffers added"
