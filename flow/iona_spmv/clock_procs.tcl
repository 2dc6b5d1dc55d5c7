# Clock arrival helpers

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
