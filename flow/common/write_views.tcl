# Hand-off views of a level
# Each corner is written in a session of its own, because with several corners loaded
# write_timing_model gives every view the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set design $::env(DESIGN_NAME)
set views $::env(VIEW_DIR)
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
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

# Read the clocks of every mode, with no driving cell, so that no port's driver enters the arcs
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Timing view
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
puts "Views: wrote ${design}_$corner.lib and ${design}_$corner.spef"

# Abstract, once
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "Views: wrote $design.lef"
}
