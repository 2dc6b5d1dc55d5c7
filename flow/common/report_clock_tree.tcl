# Clock tree latency per phase tree
set block [ord::get_db_block]
if { [info commands ::clock_arrival::edges] eq "" } {
  source /opt/signoff/sdc.tcl
}

# Find each phase combiner from its shift clock port, through the buffers and delay cells on the port's net
array set ::combiner_phase {}
foreach bterm [$block getBTerms] {
  if { ![regexp {^scan_clk\[(\d+)\]$} [$bterm getName] -> phase] } {
    continue
  }
  set pending [list [$bterm getNet]]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      # Buffers and the delay cells that the phase balance puts in front of a combiner's scan clock input
      if { [string match {sg13g2_buf_*} [[$inst getMaster] getName]] || [string match {sg13g2_dlygate*} [[$inst getMaster] getName]] } {
        lappend pending [[$inst findITerm X] getNet]
      } else {
        set ::combiner_phase([$inst getName]) $phase
      }
    }
  }
}

# Walk from a clock pin back to its combiner, through clock buffers and clock gates
proc clock_pin_phase { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $net eq "NULL" } {
      return -1
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return -1
    }
    set inst [$driver getInst]
    if { [info exists ::combiner_phase([$inst getName])] } {
      return $::combiner_phase([$inst getName])
    }
    set master [$inst getMaster]
    if { [$master findMTerm GCLK] ne "NULL" } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [$master findMTerm A] ne "NULL" && [llength [$inst getITerms]] <= 4 } {
      set net [[$inst findITerm A] getNet]
    } else {
      return -1
    }
  }
  return -1
}

# Sort the clock pins of registers and memories by phase
foreach phase {0 1 2 3 4} {
  set register_pins($phase) {}
  set memory_pins($phase) {}
}
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm eq "NULL" || $iterm eq "" || [[[$iterm getInst] getMaster] isBlock] } {
    continue
  }
  set phase [clock_pin_phase $iterm]
  if { $phase >= 0 } {
    lappend register_pins($phase) $pin
  }
}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if { [string match {?_CLK} $name] && [$iterm getNet] ne "NULL" } {
      set phase [clock_pin_phase $iterm]
      if { $phase >= 0 } {
        lappend memory_pins($phase) [get_pins [$inst getName]/$name]
      }
    }
  }
}

# Rising-edge latency of clk at a pin, per corner: the earliest, the latest and their midpoint
proc pin_latencies { pin } {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    dict for {key time} [::clock_arrival::edges $vertex rise $side] {
      lassign $key clock corner edge
      if { $clock ne "clk" || $edge ne "rise" } {
        continue
      }
      dict set found $corner $side $time
    }
  }
  return $found
}

proc nanoseconds { seconds } {
  return [expr {$seconds * 1e9}]
}

sta::worst_slack_cmd max
set ::report_file [open $::env(REPORTS_DIR)/clock_tree_phases.txt w]
proc report_line { line } {
  puts $line
  puts $::report_file $line
}
report_line [format "%-6s %-5s %6s %9s %9s %9s %9s  %s" corner phase pins early_ns mean_ns late_ns spread_ns "memory clock pins, mean ns"]
set corners {}
foreach phase {0 1 2 3 4} {
  foreach pin [concat $register_pins($phase) $memory_pins($phase)] {
    set latency([get_full_name $pin]) [pin_latencies $pin]
    lappend corners {*}[dict keys $latency([get_full_name $pin])]
  }
}
foreach corner [lsort -unique $corners] {
  set means {}
  foreach phase {4 3 2 1 0} {
    set middles {}
    set earliest 1
    set latest -1
    foreach pin $register_pins($phase) {
      set latencies $latency([get_full_name $pin])
      if { ![dict exists $latencies $corner min] } {
        continue
      }
      set early [dict get $latencies $corner min]
      set late [dict get $latencies $corner max]
      lappend middles [expr {($early + $late) / 2}]
      set earliest [expr {min($earliest, $early)}]
      set latest [expr {max($latest, $late)}]
    }
    if { [llength $middles] == 0 } {
      continue
    }
    set sorted [lsort -real $middles]
    set mean [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}]
    lappend means $mean
    set memories {}
    foreach pin $memory_pins($phase) {
      set latencies $latency([get_full_name $pin])
      if { [dict exists $latencies $corner min] } {
        set middle [expr {([dict get $latencies $corner min] + [dict get $latencies $corner max]) / 2}]
        lappend memories [format "%s %.3f" [get_full_name $pin] [nanoseconds $middle]]
      }
    }
    report_line [format "%-6s %-5d %6d %9.3f %9.3f %9.3f %9.3f  %s" $corner $phase [llength $middles] \
      [nanoseconds $earliest] [nanoseconds $mean] [nanoseconds $latest] \
      [nanoseconds [expr {[lindex $sorted end] - [lindex $sorted 0]}]] [join $memories ", "]]
  }
  set sorted [lsort -real $means]
  report_line [format "%-6s the phase means lie within %.3f ns" $corner [nanoseconds [expr {[lindex $sorted end] - [lindex $sorted 0]}]]]
}
close $::report_file
