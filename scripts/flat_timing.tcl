# Flat timing of one mode and corner
source [file join [file dirname [info script]] flat_session.tcl]

# Time recovery, removal and clock gating too
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Check the constraints
set log [capture {check_setup -verbose}]
set channel [open $out/check_setup.txt w]
puts -nonewline $channel $log
close $channel
set findings {}
foreach {match count what} [regexp -all -inline -line {There (?:is|are) (\d+) ([^.]*)\.} $log] {
  lappend findings "$count $what"
}
dict set summary unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $log -> unconstrained
if {[info exists unconstrained]} {
  dict set summary unconstrained $unconstrained
}
if {[llength $findings]} {
  fail "check_setup finds [join $findings {, }] (see check_setup.txt)"
} else {
  note "check_setup is clean"
}

# Take the worst slack and its sum over the failing endpoints
note "timing"
foreach {side check} {max setup min hold} {
  dict set summary ${check}_wns [ns [sta::worst_slack_cmd $side]]
  dict set summary ${check}_tns [ns [sta::total_negative_slack_cmd $side]]
  dict set summary ${check}_failing [sta::endpoint_violation_count $side]
}

# Return the worst slack of a class of paths, or none
proc worst_slack {side args} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
    set slack [$path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  return [ns $worst]
}

# Sort the paths by where they cross the lane boundary
if {$level eq "flat"} {
  set boundary_inputs [get_pins -of_objects [get_cells $lanes] -filter "direction == input"]
  set boundary_outputs [get_pins -of_objects [get_cells $lanes] -filter "direction == output"]
  set lane_registers {}
  foreach register [all_registers -cells] {
    if {[string match u_lane* [get_full_name $register]]} {
      lappend lane_registers $register
    }
  }
  set classes [list \
    into_lanes "into the lanes" [list -through $boundary_inputs] \
    out_of_lanes "out of the lanes" [list -through $boundary_outputs] \
    inside_lanes "inside the lanes" [list -from $lane_registers -to $lane_registers]]
} elseif {$level eq "top"} {
  set lane_cells [get_cells -filter "ref_name == iona_lane" *]
  set classes [list \
    into_lanes "into the lanes" [list -to [get_pins -of_objects $lane_cells -filter "direction == input"]] \
    out_of_lanes "out of the lanes" [list -through [get_pins -of_objects $lane_cells -filter "direction == output"]]]
} else {
  set registers [all_registers -cells]
  set classes [list inside_lanes "inside the lane" [list -from $registers -to $registers]]
}
foreach {key label options} $classes {
  foreach {side check} {max setup min hold} {
    set slack [worst_slack $side {*}$options]
    dict set summary ${key}_$check $slack
    if {$slack ne "none" && $slack < 0} {
      fail "$check slack $label $slack ns"
    }
  }
}

# Fail on negative slack
foreach check {setup hold} {
  set wns [dict get $summary ${check}_wns]
  if {$wns ne "none" && $wns < 0} {
    fail "$check slack $wns ns, total [dict get $summary ${check}_tns] ns on [dict get $summary ${check}_failing] endpoints"
  }
}
note [format "setup %s ns (TNS %s), hold %s ns (TNS %s)" [dict get $summary setup_wns] [dict get $summary setup_tns] \
  [dict get $summary hold_wns] [dict get $summary hold_tns]]

# Write the worst paths, and those of each class
set report $out/paths.txt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 >> $report
set report $out/classes.txt
file delete $report
foreach {key label options} $classes {
  foreach side {max min} {
    set channel [open $report a]
    puts $channel "Paths $label, [dict get {max setup min hold} $side]"
    close $channel
    report_checks -path_delay $side -group_path_count 3 -endpoint_path_count 1 -digits 3 {*}$options >> $report
  }
}
note "paths in $out"

write_summary
if {[llength $failures]} {
  note "FAIL, [llength $failures] findings"
  exit 1
}
note "PASS"
exit 0
