# Port budgets after the clock tree

# Read the constraints again, so that the port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
source $::env(PROJECT_DIR)/flow/sdc/iona_spmv_func.sdc
estimate_parasitics -placement

# Repair against the new budgets
repair_timing -setup_margin 0.0 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100
detailed_placement
