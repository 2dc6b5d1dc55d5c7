# Top timing repair after the clock tree

# Read the constraints again, so that the port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
source $::env(TOP_SDC)
estimate_parasitics -placement
source $::env(COMMON_DIR)/report_clock_tree.tcl

# Route the tree at the default width and spacing
# The tree builder's double-spacing rule on its trunk nets left shorts beside sink pins in the lane.
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [string match {CTS_NDR*} [$rule getName]]} {
    $net setNonDefaultRule NULL
  }
}

source $::env(COMMON_DIR)/clock_fanout.tcl
source $::env(TOP_DIR)/scan_clock_nets.tcl
source $::env(TOP_DIR)/hk_tree_delay.tcl

# Repair setup with margin for global routing, then hold at both corners
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
