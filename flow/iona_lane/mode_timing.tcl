# Routed lane timing in one mode at one corner
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
set spef $::env(LANE_VIEWS)/iona_lane_$corner.spef
if { ![file exists $spef] } {
  set spef $::env(RESULTS_DIR)/6_final.spef
}
read_spef $spef
puts "Parasitics from $spef"
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/flow/sdc/iona_lane_$mode.sdc
set_propagated_clock [all_clocks]

# Worst slack and the worst paths of each kind
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "Mode %s, %s corner: setup %.3f ns, hold %.3f ns, setup TNS %.3f ns, hold TNS %.3f ns" $mode $corner \
  [expr {1e9 * $setup}] [expr {1e9 * $hold}] \
  [expr {1e9 * [sta::total_negative_slack_cmd max]}] [expr {1e9 * [sta::total_negative_slack_cmd min]}]]
set report $::env(REPORTS_DIR)/routed_${mode}_$corner.txt
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -digits 3 > $report
report_checks -path_delay min -group_path_count 3 -endpoint_path_count 1 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts "Paths in $report"
