# Lane timing repair after the clock tree
# Read the constraints again, so that the port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
source $::env(LANE_SDC)
estimate_parasitics -placement
source $::env(COMMON_DIR)/report_clock_tree.tcl

# Route the tree at the default width and spacing
# The tree builder's double-spacing rule on its trunk nets left shorts beside sink pins that the router
# could not clear.
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule ne "NULL" && [string match {CTS_NDR*} [$rule getName]] } {
    $net setNonDefaultRule NULL
  }
}

source $::env(COMMON_DIR)/clock_balance.tcl
source $::env(COMMON_DIR)/report_clock_tree.tcl
source $::env(COMMON_DIR)/clock_fanout.tcl

# Repair setup, then hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
