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
source $::env(TOP_DIR)/phase_balance.tcl
source $::env(TOP_DIR)/clock_leaves.tcl
source $::env(TOP_DIR)/hk_tree_delay.tcl
source $::env(TOP_DIR)/early_registers.tcl

# Repair slew and capacitance again
# After the tree one clock gate's enable net ran 630 um behind a single o21ai_1 and took 2.5 ns, with slew
# far over the limit, and the setup repair below cannot buffer it.
estimate_parasitics -placement
repair_design

# Repair setup with margin for global routing, then hold at both corners
# Rebuffering is left out of the setup moves, as before the tree, because here it strung 45 buffers behind a
# weak gate on the stream intake's position logic and left that path 2 ns short.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -sequence "unbuffer,sizeup,swap,clone,split"
repair_timing -hold -setup_margin 0.0 -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
