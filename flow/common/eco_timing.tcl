# Timing repair on the routed database
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_in.odb 5_route_in.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Read parasitics of the routed wires at both corners
# The kit's extraction rules are nominal only. The nominal figures serve both corners here, and the hold margin
# covers the 12% less capacitance with which sign-off times the fast corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_nominal.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_nominal.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns -min

# Repair setup without rebuffering, delay the clocks of gates whose enable still misses setup, then repair hold
# The new buffers' short nets go without parasitics until the block is routed again. The global router tracks
# the edits, because the resizer's changes otherwise crash its callback on the routed database.
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -sequence "unbuffer,sizeup,swap,clone,split"
set ::gate_skew_extracted 1
source $::env(COMMON_DIR)/gate_skew.tcl
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0.0 -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental

# Route every signal net again
# The detailed router stops with DRT-1010 on short non-orthogonal segments that it reads back from the routed
# database, on nets that the repair did not touch, so no wire is kept.
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
repair_antennas -ratio_margin 10
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1

# Repair antennas until none is left, three rounds at most
set rounds 0
while { [check_antennas] > 0 && $rounds < 3 } {
  repair_antennas -ratio_margin 10
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1
  incr rounds
}
if { [check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log] > 0 } {
  utl::error FLW 950 "Antenna violations remain after the ECO's repair"
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Save the database before extraction, which drops the router's patches from the wires
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Slack after the repair
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_nominal.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_nominal.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns -min
