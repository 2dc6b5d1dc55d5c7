# Clock arrival helpers

# Names of the cells that the clock scripts add start with this: empty at the tree, tune_ in the repair stage
if { ![info exists ::clock_cell_prefix] } {
  set ::clock_cell_prefix ""
}

# Slow-corner arrival of a rising clock at a pin
proc slow_arrival { pin clock } {
  set vertex [lindex [$pin vertices] 0]
  dict for {key time} [::clock_arrival::edges $vertex rise max] {
    lassign $key found_clock corner edge
    if { $found_clock eq $clock && $edge eq "rise" && [string match slow* $corner] } {
      return $time
    }
  }
  return ""
}

# Walk from a clock pin back to its combiner
proc clock_pin_combiner { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 96 } { incr depth } {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [info exists ::combiner_phase([$inst getName])] } {
      return [$inst getName]
    }
    set master [$inst getMaster]
    if { [$master findMTerm GCLK] ne "NULL" } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [$master findMTerm A] ne "NULL" && [llength [$inst getITerms]] <= 4 } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Slow-corner shift arrivals of one phase at some pins, in the shift mode's own propagation
# The functional constraints hold scan_mode and the scan clocks at 0. For the reading, a probe clock stands on
# the phase's scan clock port, scan_mode is held at 1 and clk and hk_clk at 0, so that the probe reaches every
# register of the phase through its combiner as the shift clock does; then the functional settings come back.
# Returns one time per pin, and stops on a pin that the probe does not reach.
proc shift_arrivals { phase pins } {
  set port [get_ports "scan_clk\[$phase\]"]
  set controls [get_ports {clk hk_clk}]
  unset_case_analysis $port
  unset_case_analysis [get_ports scan_mode]
  set_case_analysis 1 [get_ports scan_mode]
  set_case_analysis 0 $controls
  create_clock -name scan_probe -period 40.0 $port
  set_propagated_clock [get_clocks scan_probe]
  sta::worst_slack_cmd max
  set times {}
  set missed {}
  foreach pin $pins {
    set time [slow_arrival $pin scan_probe]
    if { $time eq "" } {
      lappend missed [get_full_name $pin]
    }
    lappend times $time
  }
  delete_clock [get_clocks scan_probe]
  unset_case_analysis $controls
  unset_case_analysis [get_ports scan_mode]
  set_case_analysis 0 [get_ports scan_mode]
  set_case_analysis 0 $port
  if { [llength $missed] > 0 } {
    error "Shift arrivals: scan clock $phase does not reach [llength $missed] pins, for example [lrange $missed 0 2]"
  }
  return $times
}

# Register clock pins of this level below some combiners, from the timer
proc registers_below { combiners } {
  set pins {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" || $iterm eq "" || [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    if { [lsearch -exact $combiners [clock_pin_combiner $iterm]] >= 0 } {
      lappend pins $pin
    }
  }
  return $pins
}
