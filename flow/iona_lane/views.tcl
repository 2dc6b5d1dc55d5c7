# Lane abstract views
# Each corner is written in a session of its own, because with several corners loaded
# write_timing_model gives every view the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set views $::env(LANE_VIEWS)
file mkdir $views
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Extract the corner's parasitics
# The kit's extraction rules are nominal only. Scale the capacitance by the spread of its other rule sets,
# up 12% for the slow corner and down 12% for the fast one.
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor $scale -gndc_factor $scale
write_spef $views/iona_lane_$corner.spef
read_spef $views/iona_lane_$corner.spef

# Read the clocks of every mode, with no driving cell, so that no port's driver enters the arcs
read_sdc $::env(PROJECT_DIR)/flow/sdc/iona_lane_views.sdc
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Timing view
write_timing_model -library_name iona_lane_$corner -cell_name iona_lane $views/iona_lane_$corner.lib
puts "Lane views: wrote iona_lane_$corner.lib and iona_lane_$corner.spef"

# Abstract, once
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/iona_lane.lef
  puts "Lane views: wrote iona_lane.lef"
}
