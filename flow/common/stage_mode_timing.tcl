# Timing of a saved stage in one mode at one corner
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(TIMING_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
if { [grt::have_routes] } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# Worst slack
puts [format "Stage %s, mode %s, %s corner: setup %.3f ns, hold %.3f ns, setup TNS %.3f ns, hold TNS %.3f ns" \
  $::env(TIMING_ODB) $mode $corner \
  [expr {1e9 * [sta::worst_slack_cmd max]}] [expr {1e9 * [sta::worst_slack_cmd min]}] \
  [expr {1e9 * [sta::total_negative_slack_cmd max]}] [expr {1e9 * [sta::total_negative_slack_cmd min]}]]

# Register clock arrivals against each clock's mean
# Every scan flop takes scan_en in capture mode, so there each register is a port register.
set skew_limit 0.5e-9
dict for {clock pins} [::clock_arrival::latencies] {
  set times {}
  dict for {pin corners} $pins {
    lappend times [list [lindex [dict values $corners] 0] [get_full_name $pin]]
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap item $times {lindex $item 0}]] / [llength $times]}]
  set sorted [lsort -real -index 0 $times]
  set outside [llength [lmap item $times {expr {abs([lindex $item 0] - $mean) > $skew_limit ? 1 : [continue]}}]]
  if { [info exists ::env(TIMING_HISTOGRAM)] } {
    set bins {}
    foreach item $times {
      dict incr bins [expr {int(floor(10e9 * [lindex $item 0]))}]
    }
    foreach bin [lsort -integer [dict keys $bins]] {
      puts [format "  %.1f ns: %d" [expr {$bin / 10.0}] [dict get $bins $bin]]
    }
    foreach item [lrange $sorted 0 15] {
      puts [format "  early %.3f %s" [expr {1e9 * [lindex $item 0]}] [lindex $item 1]]
    }
    foreach item [lrange $sorted end-15 end] {
      puts [format "  late %.3f %s" [expr {1e9 * [lindex $item 0]}] [lindex $item 1]]
    }
  }
  puts [format "Clock %s: %d registers, mean %.3f ns, earliest %.3f ns (%s), latest %.3f ns (%s), %d beyond 0.5 ns" \
    $clock [llength $times] [expr {1e9 * $mean}] \
    [expr {1e9 * [lindex $sorted 0 0]}] [lindex $sorted 0 1] [expr {1e9 * [lindex $sorted end 0]}] [lindex $sorted end 1] $outside]
}

set report $::env(REPORTS_DIR)/[file rootname $::env(TIMING_ODB)]_${mode}_$corner.txt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 3 > $report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 3 >> $report
puts "Paths in $report"
