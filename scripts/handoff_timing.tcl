# Hand-off timing of one mode at one corner

set design $::env(HANDOFF_DESIGN)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set report $::env(HANDOFF_REPORT)
set label "$design $mode $corner"

set start [clock seconds]
proc say {message} {
  puts [format "Hand-off timing %s %ds: %s" $::label [expr {[clock seconds] - $::start}] $message]
}

# Check the inputs
# A missing view fails the session, and the report is left unwritten.
file delete -force $report
foreach key {HANDOFF_ODB HANDOFF_SPEF HANDOFF_SDC} {
  if {![file exists $::env($key)] || [file size $::env($key)] == 0} {
    puts "FAIL $label: no $key file '$::env($key)'"
    exit 1
  }
}

# Read the corner's libraries, the final database and its parasitics
foreach library $::env(HANDOFF_LIBS) {
  if {![file exists $library]} {
    puts "FAIL $label: no Liberty file $library"
    exit 1
  }
  read_liberty $library
}
say "reading $::env(HANDOFF_ODB)"
read_db $::env(HANDOFF_ODB)
say "reading $::env(HANDOFF_SPEF)"
read_spef $::env(HANDOFF_SPEF)

# Read the mode against the built tree
say "reading $::env(HANDOFF_SDC)"
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}

# Summarize setup and hold
set figures {}
foreach {check side} {setup max hold min} {
  lappend figures [format "%s WNS %.3f ns, TNS %.3f ns, %d failing endpoints" $check \
    [expr {1e9 * [sta::worst_slack_cmd $side]}] [expr {1e9 * [sta::total_negative_slack_cmd $side]}] \
    [sta::endpoint_violation_count $side]]
}
set summary "Timing $label: [join $figures {; }]"

# Name the worst path of each check
set worst_paths {}
foreach {check side} {setup max hold min} {
  set path_end [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1] 0]
  if {$path_end eq ""} {
    lappend worst_paths "Worst $check path: none"
    continue
  }
  lappend worst_paths [format "Worst %s path: %s to %s, slack %.3f ns" $check \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]] \
    [get_property $path_end slack]]
}
say "worst paths into $report"

# Write the summary and the worst paths of each path group
set stream [open $report.part w]
puts $stream $summary
puts $stream [join $worst_paths \n]
puts $stream "Database $::env(HANDOFF_ODB)"
puts $stream "Parasitics $::env(HANDOFF_SPEF)"
puts $stream "Constraints $::env(HANDOFF_SDC)"
puts $stream "Libraries [join $::env(HANDOFF_LIBS) { }]"
puts $stream ""
close $stream
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 >> $report.part
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 >> $report.part
file rename -force $report.part $report
puts $summary
puts [join $worst_paths \n]
