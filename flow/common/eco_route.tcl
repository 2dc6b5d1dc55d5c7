# Routing after the timing repair
# In a session of its own the stage starts from the database that the repairs saved (ECO_ROUTE_ODB), and may
# repair setup once more (ECO_FINAL_SETUP), since the shift hold repair adds delay to some functional paths.
if { [info exists ::env(ECO_ROUTE_ODB)] } {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design $::env(ECO_ROUTE_ODB) 5_route_in.sdc
  set_propagated_clock [all_clocks]
}
source $::env(COMMON_DIR)/eco_parasitics.tcl
if { [info exists ::env(ECO_ROUTE_ODB)] } {
  # The first session's extraction, then the placement estimate for the nets that the repairs added or changed
  eco_saved_parasitics
  eco_unroute
  report_worst_slack -max
  report_worst_slack -min
  if { [info exists ::env(ECO_FINAL_SETUP)] } {
    repair_timing -setup -setup_margin $::env(ECO_FINAL_SETUP) -repair_tns 100 -sequence "unbuffer,sizeup,swap,clone,split"
    detailed_placement
    check_placement -verbose
  }
}
set block [ord::get_db_block]

# Route every signal net again
# The detailed router stops with DRT-1010 on short non-orthogonal segments that it reads back from the routed
# database, on nets that the repair did not touch, so no wire is kept.
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
repair_antennas -ratio_margin 10
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

# Repair antennas: diode rounds, then a buffer at a lane pin that they leave over the ratio (eco_antennas.tcl)
source $::env(COMMON_DIR)/eco_antennas.tcl
eco_antenna_repair $::env(REPORTS_DIR)/eco_route_drc.rpt $::env(REPORTS_DIR)/eco_antennas.log ECO 950

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Save the database before extraction, which drops the router's patches from the wires
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Slack after the repair
eco_parasitics
report_worst_slack -max
report_worst_slack -min
report_tns -min
