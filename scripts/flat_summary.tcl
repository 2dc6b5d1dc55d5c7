# Flat session summary table
set folder [lindex $argv 0]
set sessions [lrange $argv 1 end]
set failed 0

# Return a figure as written, or a dash
proc value {summary key} {
  if {[dict exists $summary $key]} {
    return [dict get $summary $key]
  }
  return -
}

proc pair {summary first second} {
  return "[value $summary $first] / [value $summary $second]"
}

# Read every session's summary
set rows {}
foreach session $sessions {
  lassign [split $session :] level mode corner
  set file $folder/${level}_${mode}_$corner/summary.dict
  if {![file readable $file]} {
    lappend rows [dict create level $level mode $mode corner $corner failures {{no summary, the session stopped}}]
    continue
  }
  set channel [open $file]
  lappend rows [read $channel]
  close $channel
}

# Timing table
if {[llength $rows] && ![dict exists [lindex $rows 0] spacings]} {
  set format "%-5s %-8s %-5s %9s %9s %5s %9s %9s %5s %17s %17s %17s %6s %6s %5s  %s"
  puts [format $format level mode corner "setup" "TNS" "ends" "hold" "TNS" "ends" "into lanes" "out of lanes" \
    "inside lanes" unann unconst time result]
  foreach row $rows {
    set result [expr {[llength [dict get $row failures]] ? "FAIL" : "PASS"}]
    set values {}
    foreach key {setup_wns setup_tns setup_failing hold_wns hold_tns hold_failing} {
      lappend values [value $row $key]
    }
    puts [format $format [dict get $row level] [dict get $row mode] [dict get $row corner] {*}$values \
      [pair $row into_lanes_setup into_lanes_hold] [pair $row out_of_lanes_setup out_of_lanes_hold] \
      [pair $row inside_lanes_setup inside_lanes_hold] \
      [value $row unannotated] [value $row unconstrained] [value $row seconds] $result]
  }
  puts "Slack in ns, setup / hold for each class of path; ends are the failing endpoints."
}

# Phase spacing table
if {[llength $rows] && [dict exists [lindex $rows 0] spacings]} {
  set format "%-6s %-8s %8s %8s %8s %8s %8s %8s  %s"
  puts [format $format corner level "0 to 1" "1 to 2" "2 to 3" "3 to 4" "4 to 0" least result]
  foreach row $rows {
    if {![dict exists $row spacings]} {
      puts [format $format [dict get $row corner] - - - - - - - FAIL]
      continue
    }
    dict for {level spacing} [dict get $row spacings] {
      set values {}
      foreach key {0-1 1-2 2-3 3-4 4-0 least} {
        lappend values [value $spacing $key]
      }
      set result [expr {[lindex $values end] ne "-" && [lindex $values end] >= 6.0 ? "PASS" : "FAIL"}]
      puts [format $format [dict get $row corner] $level {*}$values $result]
    }
  }
  puts "Spacing in ns from the latest arrival of a phase to the earliest of the next, at least 6.0."
}

# List what failed
foreach row $rows {
  foreach failure [dict get $row failures] {
    puts "FAIL [dict get $row level] [dict get $row mode] [dict get $row corner]: $failure"
    set failed 1
  }
}
if {$failed} {
  puts "Flat summary: FAIL"
  exit 1
}
puts "Flat summary: PASS"
