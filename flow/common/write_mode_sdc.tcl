# Resolved constraints of one mode
# The mode SDCs source shared pieces and place port budgets against the built tree's arrivals, so the
# hand-off copy is written back from a session that has read them on the final layout.
set design $::env(DESIGN_NAME)
set views $::env(VIEW_DIR)
set mode $::env(VIEW_MODE)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $views/${design}_slow.spef

# Read the mode and write it back
read_sdc $::env(MODE_SDC)
write_sdc -no_timestamp $views/${design}_$mode.sdc
puts "Views: wrote ${design}_$mode.sdc"
