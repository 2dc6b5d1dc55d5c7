# Setup and hold touch-up on the routed database, one mode a session, routing only the nets that it changes
# The repair stage routes every net again after its repairs, and a net's routed capacitance then moves from its
# first routing by up to half either way (p90 +22%, 554 of 9,422 nets over 20 fF up by a third or more in a
# trial), so a path that the last repair left with +0.36 ns read -0.20 ns once routed again. This session reads the
# parasitics that the previous session extracted from the same wires, so it times the block as sign-off does.
# The mode is the level's flow constraints unless ECO_TOUCHUP_MODE and ECO_TOUCHUP_SDC name another mode and its
# constraints; the stage runs a session for every mode in turn, and again until a whole round changes nothing, so
# that every mode is timed on the wires of the last routing.
# If setup is under ECO_TOUCHUP_TRIGGER (ECO_TOUCHUP_MARGIN unless set) or hold under ECO_TOUCHUP_HOLD_TRIGGER
# (ECO_TOUCHUP_HOLD_MARGIN, 0.02 ns unless set), it resizes and swaps pins on the failing setup paths up to
# ECO_TOUCHUP_MARGIN, delays the clock of a gate whose enable is still under the trigger, repairs hold up to ECO_TOUCHUP_HOLD_MARGIN, legalizes with every other cell locked, takes off
# the wires of the nets whose pins changed or moved, and routes those again with the global router's incremental
# mode and the detailed router. Otherwise it leaves the database as it is. It ends with the same extraction and
# report as the routing session, and writes its mode, slacks and whether it changed the database to
# eco_touchup_status.txt.
set mode func
if { [info exists ::env(ECO_TOUCHUP_MODE)] } {
  set mode $::env(ECO_TOUCHUP_MODE)
}
set mode_sdc ""
if { [info exists ::env(ECO_TOUCHUP_SDC)] && $::env(ECO_TOUCHUP_SDC) ne "" } {
  set mode_sdc $::env(ECO_TOUCHUP_SDC)
}
source $::env(SCRIPTS_DIR)/load.tcl
if { $mode_sdc eq "" } {
  load_design 6_1_fill.odb 6_1_fill.sdc
  set_propagated_clock [all_clocks]
} else {
  # Another mode's constraints alone, read once the parasitics are in (below)
  set empty $::env(RESULTS_DIR)/eco_touchup_empty.sdc
  close [open $empty w]
  load_design 6_1_fill.odb [file tail $empty]
}
source $::env(COMMON_DIR)/eco_parasitics.tcl
eco_saved_parasitics

# Port budgets on the final tree
# The port constraints take as reference the register whose clock arrives nearest the mean (at_mean_arrival),
# chosen when the constraints are read. The saved SDC keeps the register chosen at the tree stage, and sign-off,
# which reads the constraints on the final database, chose others: on the top built on the rebuilt lane the
# result outputs then read hold +0.04 ns here and -0.010 ns at sign-off's fast corner. Read the level's
# constraints again (TOP_SDC, where the level has one) once the extracted parasitics are in.
if { $mode_sdc ne "" } {
  set ::clock_tree_built 1
  read_sdc $mode_sdc
  set_propagated_clock [all_clocks]
} elseif { [info exists ::env(TOP_SDC)] } {
  source $::env(TOP_SDC)
  set_propagated_clock [all_clocks]
}
puts "Touch-up: $mode mode"
report_worst_slack -max
report_worst_slack -min
report_tns -min

set margin $::env(ECO_TOUCHUP_MARGIN)
set hold_margin 0.02
if { [info exists ::env(ECO_TOUCHUP_HOLD_MARGIN)] } {
  set hold_margin $::env(ECO_TOUCHUP_HOLD_MARGIN)
}
set trigger $margin
if { [info exists ::env(ECO_TOUCHUP_TRIGGER)] } {
  set trigger $::env(ECO_TOUCHUP_TRIGGER)
}
set hold_trigger $hold_margin
if { [info exists ::env(ECO_TOUCHUP_HOLD_TRIGGER)] } {
  set hold_trigger $::env(ECO_TOUCHUP_HOLD_TRIGGER)
}
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
proc touchup_status { mode changed setup hold } {
  set channel [open $::env(RESULTS_DIR)/eco_touchup_status.txt w]
  puts $channel "$mode changed $changed setup [format %.3f $setup] hold [format %.3f $hold]"
  close $channel
}
if { $setup_before >= $trigger && $hold_before >= $hold_trigger } {
  puts "Touch-up: $mode setup [format %.3f $setup_before] ns and hold [format %.3f $hold_before] ns are at or over $trigger and $hold_trigger ns; the database stays as routed"
  touchup_status $mode 0 $setup_before $hold_before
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
# A clock gate whose enable is still under the trigger takes buffers at its clock pin (gate_skew.tcl), as far as
# its registers' paths allow and while they stay within ECO_TOUCHUP_GATE_LATE_LIMIT of the mean clock arrival.
# Sizing alone cannot help there once the drivers of a long enable path are at their largest, and the resizer's
# rebuffering stops on the routed database (RSZ-0074).
if { [info exists ::env(ECO_TOUCHUP_GATE_LATE_LIMIT)] } {
  set ::gate_skew_extracted 1
  set ::env(ECO_GATE_SLACK) $trigger
  set ::env(ECO_GATE_LATE_LIMIT) $::env(ECO_TOUCHUP_GATE_LATE_LIMIT)
  source $::env(COMMON_DIR)/gate_skew.tcl
  report_worst_slack -max
}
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
# The flow constraints stay in 6_1_fill.sdc, whatever the mode of this session.
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
if { $mode_sdc eq "" } {
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}

# Slack after the touch-up
eco_parasitics
report_worst_slack -max
report_worst_slack -min
report_tns -min
touchup_status $mode 1 [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]
}
