# Setup and hold touch-up on the routed database, routing only the nets that it changes
# The repair stage routes every net again after its repairs, and a net's routed capacitance then moves from its
# first routing by up to half either way (p90 +22%, 554 of 9,422 nets over 20 fF up by a third or more in a
# trial), so a path that the last repair left with +0.36 ns read -0.20 ns once routed again. This session reads the
# parasitics that the routing session extracted from the same wires, so it times the block as sign-off does.
# If setup is under ECO_TOUCHUP_MARGIN or hold under ECO_TOUCHUP_HOLD_MARGIN (0.02 ns unless set), it resizes and
# swaps pins on the failing setup paths, repairs hold, legalizes with every other cell locked, takes off the wires
# of the nets whose pins changed or moved, and routes those again with the global router's incremental mode and
# the detailed router. Otherwise it leaves the database as it is. It ends with the same extraction and report as
# the routing session.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set_propagated_clock [all_clocks]
source $::env(COMMON_DIR)/eco_parasitics.tcl
eco_saved_parasitics

# Port budgets on the final tree
# The port constraints take as reference the register whose clock arrives nearest the mean (at_mean_arrival),
# chosen when the constraints are read. The saved SDC keeps the register chosen at the tree stage, and sign-off,
# which reads the constraints on the final database, chose others: on the top built on the rebuilt lane the
# result outputs then read hold +0.04 ns here and -0.010 ns at sign-off's fast corner. Read the level's
# constraints again (TOP_SDC, where the level has one) once the extracted parasitics are in.
if { [info exists ::env(TOP_SDC)] } {
  source $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
}
report_worst_slack -max
report_worst_slack -min
report_tns -min

set margin $::env(ECO_TOUCHUP_MARGIN)
set hold_margin 0.02
if { [info exists ::env(ECO_TOUCHUP_HOLD_MARGIN)] } {
  set hold_margin $::env(ECO_TOUCHUP_HOLD_MARGIN)
}
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
if { $setup_before >= $margin && $hold_before >= $hold_margin } {
  puts "Touch-up: setup [format %.3f $setup_before] ns and hold [format %.3f $hold_before] ns are at or over the margins of $margin and $hold_margin ns; the database stays as routed"
} else {

set block [ord::get_db_block]
set nets_before [dict create]
foreach line [eco_net_snapshot] {
  dict set nets_before [lindex [split $line " "] 0] $line
}
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# Resize and swap on the routed wires' parasitics; the resizer estimates the nets that it changes from placement
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
estimate_parasitics -placement
eco_saved_parasitics
report_worst_slack -max
repair_timing -setup -setup_margin $margin -repair_tns 100 -sequence "sizeup,swap"
repair_timing -hold -hold_margin $hold_margin -setup_margin 0.0 -repair_tns 100 -verbose

# Legalize the resized and new cells alone
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName] } {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend moved $inst
    }
  }
}
detailed_placement
foreach inst $moved {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net whose pins changed or moved
set changed 0
foreach line [eco_net_snapshot] {
  set name [lindex [split $line " "] 0]
  if { [dict exists $nets_before $name] && [dict get $nets_before $name] eq $line } {
    continue
  }
  set net [$block findNet $name]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
puts "Touch-up: $changed nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_touchup_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_touchup_drc.rpt -verbose 1

# Repair antennas: diode rounds, then a buffer at a lane pin that they leave over the ratio (eco_antennas.tcl)
source $::env(COMMON_DIR)/eco_antennas.tcl
eco_antenna_repair $::env(REPORTS_DIR)/eco_touchup_drc.rpt $::env(REPORTS_DIR)/eco_touchup_antennas.log "touch-up" 951

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Save the database before extraction, which drops the router's patches from the wires
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Slack after the touch-up
eco_parasitics
report_worst_slack -max
report_worst_slack -min
report_tns -min
}
