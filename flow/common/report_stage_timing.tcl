# Timing and clock tree of a saved stage
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_ODB) $::env(TIMING_SDC)
set spef $::env(RESULTS_DIR)/[file rootname $::env(TIMING_ODB)].spef
if { [file exists $spef] } {
  read_spef $spef
} elseif { [grt::have_routes] } {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

# Cells, without fill, and the share of hold buffers
set cells 0
set cell_area 0.0
set hold_cells 0
set hold_area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || [string match {sg13g2_fill_*} [$master getName]] } {
    continue
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if { [string match {hold*} [$inst getName]] } {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}
puts [format "Cells: %d standard cells of %.0f um2, %d hold buffers of %.0f um2 (%.2f%% of the cell area)" \
  $cells $cell_area $hold_cells $hold_area [expr {100 * $hold_area / $cell_area}]]

# Slack per corner
foreach side {max min} {
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    puts [format "%s %s: worst slack %.3f ns, total negative slack %.3f ns" $name \
      [expr {$side eq "max" ? "setup" : "hold"}] [expr {1e9 * [sta::worst_slack_scene $scene $side]}] \
      [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene $side]}]]
  }
}
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 \
  > $::env(REPORTS_DIR)/[file rootname $::env(TIMING_ODB)]_setup.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 \
  > $::env(REPORTS_DIR)/[file rootname $::env(TIMING_ODB)]_hold.txt

source $::env(COMMON_DIR)/report_clock_tree.tcl
