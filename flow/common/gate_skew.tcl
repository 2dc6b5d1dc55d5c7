# Clock gate skew
# A clock gate sits higher in its tree than the registers that it gates, so its enable path gets less time than
# a register's. Where an enable path still misses setup after repair, delay the gate's clock by buffers at its
# clock pin, as far as the paths that start at its registers allow, so that the gate and its registers take the
# clock later together.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set skew_limit 0.4e-9
set skew_margin 0.05e-9

# Estimate the parasitics again after each change, unless the caller has read extracted ones
proc refresh_parasitics {} {
  if { ![info exists ::gate_skew_extracted] } {
    estimate_parasitics -placement
  }
}

# Return the registers below a clock gate, through the buffers of its gated tree
proc gated_registers { gate } {
  set pending [list [[$gate findITerm GCLK] getNet]]
  set registers {}
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { $net eq "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [string match {sg13g2_buf_*} [[$inst getMaster] getName]] } {
        lappend pending [[$inst findITerm X] getNet]
      } elseif { [[$inst getMaster] findMTerm Q] ne "NULL" } {
        lappend registers $inst
      }
    }
  }
  return $registers
}

# Worst setup slack of the paths that start at some registers
proc launch_slack { registers } {
  set worst 100.0
  foreach register $registers {
    foreach pin [get_pins -of_objects [get_cells [$register getName]] -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if { $slack ne "" && $slack < $worst } {
        set worst $slack
      }
    }
  }
  return [expr {$worst * 1e-9}]
}

# ECO_GATE_SLACK asks for that much enable slack, for a repair that routing will cost some of
set wanted [expr {[info exists ::env(ECO_GATE_SLACK)] ? $::env(ECO_GATE_SLACK) * 1e-9 : 0.0}]
set wanted [expr {max($wanted, $skew_margin)}]
set late [expr {[info exists ::env(ECO_GATE_SLACK)] ? $wanted : 0.0}]

# ECO_GATE_LATE_LIMIT keeps the gated registers within that much of the mean clock arrival of all registers,
# since at the top every register is a port register in capture mode and sign-off holds each to 0.5 ns of the mean.
proc latest_clock_arrival { pin } {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  return [expr {$path eq "NULL" ? "" : [$path arrival]}]
}
proc gated_latest { registers } {
  set latest 0.0
  foreach register $registers {
    set clock_pin [get_pins -quiet [$register getName]/CLK]
    if { [llength $clock_pin] == 1 } {
      set time [latest_clock_arrival $clock_pin]
      if { $time ne "" } {
        set latest [expr {max($latest, $time)}]
      }
    }
  }
  return $latest
}

refresh_parasitics
set late_limit ""
if { [info exists ::env(ECO_GATE_LATE_LIMIT)] } {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" || $iterm eq "" || [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    set time [latest_clock_arrival $pin]
    if { $time ne "" } {
      set sum [expr {$sum + $time}]
      incr count
    }
  }
  set late_limit [expr {$sum / $count + $::env(ECO_GATE_LATE_LIMIT) * 1e-9}]
  puts [format "Gate skew: gated registers stay before %.3f ns" [expr {1e9 * $late_limit}]]
}
set skewed 0
foreach gate [$block getInsts] {
  if { [[$gate getMaster] findMTerm GATE] eq "NULL" } {
    continue
  }
  set enable [get_pins [$gate getName]/GATE]
  set slack [expr {[get_property $enable slack_max] * 1e-9}]
  if { $slack >= $late } {
    continue
  }
  set registers [gated_registers $gate]
  set room [expr {[launch_slack $registers] - $skew_margin}]
  lassign [$gate getLocation] x y
  set added 0
  while { $slack < $wanted && $room > 0.15e-9 && $added * 0.1e-9 < $skew_limit } {
    if { $late_limit ne "" && [gated_latest $registers] + 0.15e-9 > $late_limit } {
      break
    }
    set clock_net [[$gate findITerm CLK] getNet]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$clock_net getName]] -load_pins [get_pins [$gate getName]/CLK] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name "[$gate getName]_skew$added" -net_name "[$gate getName]_skew_net$added"
    incr added
    refresh_parasitics
    set slack [expr {[get_property $enable slack_max] * 1e-9}]
    set room [expr {[launch_slack $registers] - $skew_margin}]
  }
  puts [format "Gate skew: %s, %d buffers at its clock pin, enable slack %.3f ns, %d registers with %.3f ns left" \
    [$gate getName] $added [expr {1e9 * $slack}] [llength $registers] [expr {1e9 * ($room + $skew_margin)}]]
  incr skewed
}
puts "Gate skew: $skewed clock gates with a late enable"
