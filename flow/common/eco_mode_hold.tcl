# Hold repair in another mode
# The functional constraints time the scan paths on the functional clock's tree, while in shift mode each phase
# runs on its scan clock, whose branches reach the phase combiners and the lanes at other times. The database
# that the functional repair saved is read again with that mode's constraints alone, and its hold misses are
# repaired. Most of them end on scan inputs, where a hold buffer costs the functional paths nothing. The saved
# database has no signal wires, so the parasitics come from the first session's extraction, read before the
# placement estimate, which then fills in only the nets that the first session added or changed. Without it,
# every net was estimated from placement, and the long scan clock nets read up to 1.2 ns late.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_MODE_ODB_IN)
set ::clock_tree_built 1
read_sdc $::env(ECO_MODE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
source $::env(COMMON_DIR)/eco_parasitics.tcl
eco_saved_parasitics
eco_unroute
report_worst_slack -min
report_tns -min

# Repair hold and legalize
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0.0 -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_MODE_ODB_OUT)
