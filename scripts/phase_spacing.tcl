# Shift phase spacing at the registers
source [file join [file dirname [info script]] flat_session.tcl]

set least_spacing 6.0

# Spoil the session when asked, never the design files
if {[info exists ::env(FLAT_SPOIL)] && $::env(FLAT_SPOIL) ne ""} {
  note "spoiling the session with $::env(FLAT_SPOIL)"
  source $::env(FLAT_SPOIL)
}

# Find the phase clocks and their rising edges
set period ""
foreach clock [all_clocks] {
  if {[regexp {^scan_clk(\d)$} [get_name $clock] -> phase]} {
    set edge($phase) [$clock time rise]
    set high_time [expr {[$clock time fall] - [$clock time rise]}]
    set period [$clock period]
  }
}
set phases [lsort -integer [array names edge]]
if {[llength $phases] != 5} {
  stop "the $mode constraints define phases [list $phases], not five"
}

# Return the arrival of the phase's rising edge at a clock pin, early or late. It is the earlier of the
# pin's two transitions, whether or not the tree inverts, as long as the tree is shorter than the phase's
# 20 ns high time. Tags are not read, because the shift exceptions make every tag long.
proc rising_arrival {vertex side} {
  set times {}
  foreach transition {rise fall} {
    set path [sta::vertex_worst_arrival_path_rf $vertex $transition $side]
    if {$path ne "NULL"} {
      lappend times [$path arrival]
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [tcl::mathfunc::min {*}$times]
}

# Take the earliest and latest rising arrival of each phase at the register clock pins, memories included
set home [expr {$level eq "lane" ? "lane" : "top"}]
set levels [concat $home $lanes]
if {[llength $lanes]} {
  lappend levels flat
}
foreach level_name $levels {
  foreach phase $phases {
    set pins($level_name,$phase) 0
  }
}
set unclocked {}
set mixed {}
sta::worst_slack_cmd max
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set owner $home
  foreach lane $lanes {
    if {[string match $lane/* $name]} {
      set owner $lane
    }
  }
  set seen {}
  foreach clock [get_property $pin clocks] {
    if {[regexp {^scan_clk(\d)$} [get_name $clock] -> phase]} {
      lappend seen $phase
    }
  }
  if {![llength $seen]} {
    lappend unclocked $name
    continue
  }
  if {[llength $seen] > 1} {
    lappend mixed "$name ($seen)"
    continue
  }
  set phase [lindex $seen 0]
  set vertex [lindex [$pin vertices] 0]
  set first [rising_arrival $vertex min]
  set last [rising_arrival $vertex max]
  if {$first eq "" || $last eq "" || $last - $edge($phase) >= $high_time} {
    lappend unclocked $name
    continue
  }
  # Count the pin in its own level and in the whole
  foreach level_name [lsort -unique [list $owner [lindex $levels end]]] {
    set key $level_name,$phase
    incr pins($key)
    if {![info exists early($key)] || $first < $early($key)} {
      set early($key) $first
      set early_pin($key) $name
    }
    if {![info exists late($key)] || $last > $late($key)} {
      set late($key) $last
      set late_pin($key) $name
    }
  }
}
note "measured [llength [all_registers -clock_pins]] register clock pins"
if {[llength $unclocked]} {
  fail "[llength $unclocked] register clock pins get no phase clock, or get it after its high time,\
    for example [lrange $unclocked 0 4]"
}
if {[llength $mixed]} {
  fail "[llength $mixed] register clock pins get more than one phase, for example [lrange $mixed 0 4]"
}

# Write the arrivals after each phase's own edge
set report $out/phase_spacing.txt
set channel [open $report w]
puts $channel "Phase arrivals at the register clock pins, $corner corner, ns after the phase's own rising edge at the port"
puts $channel [format "%-8s %5s %6s %9s %9s %9s   %s" level phase pins earliest latest spread "earliest and latest pin"]
set arrivals {}
foreach level_name $levels {
  foreach phase $phases {
    set key $level_name,$phase
    if {!$pins($key)} continue
    set first [expr {($early($key) - $edge($phase)) * 1e9}]
    set last [expr {($late($key) - $edge($phase)) * 1e9}]
    dict set arrivals $level_name $phase [list [format %.3f $first] [format %.3f $last]]
    puts $channel [format "%-8s %5d %6d %9.3f %9.3f %9.3f   %s, %s" $level_name $phase $pins($key) $first $last \
      [expr {$last - $first}] $early_pin($key) $late_pin($key)]
  }
}
dict set summary arrivals $arrivals

# Write the spacing from the latest arrival of each phase to the earliest of the next, the last phase
# wrapping to phase 0 of the next period
puts $channel ""
puts $channel "Spacing between consecutive phases, ns, at least $least_spacing"
set header [format "%-8s" level]
foreach phase $phases {
  set next [expr {($phase + 1) % 5}]
  append header [format " %8s" "$phase to $next"]
}
puts $channel "$header    least"
set spacings {}
foreach level_name $levels {
  set row [format "%-8s" $level_name]
  set least ""
  foreach phase $phases {
    set next [expr {($phase + 1) % 5}]
    if {![info exists late($level_name,$phase)] || ![info exists early($level_name,$next)]} {
      fail "$level_name has no registers on phase $phase or $next"
      append row [format " %8s" -]
      continue
    }
    set wrap [expr {$next == 0 ? $period : 0.0}]
    set spacing [expr {($early($level_name,$next) + $wrap - $late($level_name,$phase)) * 1e9}]
    append row [format " %8.3f" $spacing]
    dict set spacings $level_name "$phase-$next" [format %.3f $spacing]
    if {$spacing < $least_spacing} {
      fail [format "phase spacing %.3f ns in %s from phase %d to %d, under %.1f ns" $spacing $level_name $phase $next \
        $least_spacing]
    }
    if {$least eq "" || $spacing < $least} {
      set least $spacing
    }
  }
  if {$least eq ""} continue
  puts $channel "$row [format %8.3f $least]"
  dict set spacings $level_name least [format %.3f $least]
}
close $channel
dict set summary spacings $spacings

# Print the report
set channel [open $report]
puts -nonewline [read $channel]
close $channel

write_summary
if {[llength $failures]} {
  note "FAIL, [llength $failures] findings"
  exit 1
}
note "PASS, least spacing [dict get $spacings [lindex $levels end] least] ns"
exit 0
