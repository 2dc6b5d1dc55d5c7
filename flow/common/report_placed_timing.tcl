# Placed timing at the slow corner
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_ODB) $::env(TIMING_SDC)
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/placed_timing.txt

# Summary
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
puts "Placed timing of $::env(TIMING_ODB) at the slow corner"
puts [format "WNS %.3f ns, TNS %.3f ns" $wns $tns]

# Worst paths, one per endpoint, with their depth
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 3 > $report
set paths [find_timing_paths -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1]
set rows {}
foreach path $paths {
  set levels 0
  foreach point [get_property $path points] {
    if { [get_property [get_property $point pin] direction] eq "output" } {
      incr levels
    }
  }
  lappend rows [list [get_property $path slack] $levels \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts [format "%-8s %-6s %-44s %s" slack cells startpoint endpoint]
foreach row [lrange [lsort -real -index 0 $rows] 0 19] {
  puts [format "%-8.3f %-6d %-44s %s" {*}$row]
}
puts "Full paths in $report"
