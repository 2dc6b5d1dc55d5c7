# Timing repair on the routed database
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_in.odb 5_route_in.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
if { ![info exists ::env(ECO_SETUP_MARGIN)] } {
  set ::env(ECO_SETUP_MARGIN) 0.05
}

# Read parasitics of the routed wires at both corners
source $::env(COMMON_DIR)/eco_parasitics.tcl
eco_rename_nets
eco_parasitics
report_worst_slack -max
report_worst_slack -min
report_tns -min

# Repair setup without rebuffering, delay the clocks of gates whose enable still misses setup, then repair hold
# The new buffers' short nets go without parasitics until the block is routed again. The global router tracks
# the edits, because the resizer's changes otherwise crash its callback on the routed database. With
# ECO_UNROUTE set, the wires go first instead (see eco_unroute).
remove_fillers
if { [info exists ::env(ECO_UNROUTE)] } {
  eco_unroute
  report_worst_slack -max
  report_worst_slack -min
} else {
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
}
# A level's own clock adjustments on the extracted parasitics, ahead of the repairs (ECO_CLOCK_TCL)
if { [info exists ::env(ECO_CLOCK_TCL)] } {
  source $::env(ECO_CLOCK_TCL)
  report_worst_slack -max
  report_worst_slack -min
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -sequence "unbuffer,sizeup,swap,clone,split"
set ::gate_skew_extracted 1
source $::env(COMMON_DIR)/gate_skew.tcl
# A larger hold margin on the inputs named in ECO_INPUT_HOLD_PORTS, for this session's repair only: their minimum
# delays are set again to -ECO_INPUT_HOLD_MARGIN, from the register nearest the mean clock arrival on the tuned
# tree, which is where sign-off's budgets count from. Across both levels, flat timing counts the budgets from the
# mean of every register, the lanes' too, which lies later than the top's own at the fast corner: in a trial, an
# input that the top read at +0.000 ns of hold missed by 0.036 ns there.
if { [info exists ::env(ECO_INPUT_HOLD_MARGIN)] } {
  source /opt/signoff/sdc.tcl
  set input_hold_ports [get_ports $::env(ECO_INPUT_HOLD_PORTS)]
  set input_hold_reference [at_mean_arrival clk]
  unset_input_delay -min -clock clk $input_hold_ports
  set_input_delay {*}$input_hold_reference -min [expr { -$::env(ECO_INPUT_HOLD_MARGIN) }] $input_hold_ports
  puts "Input hold margin: [llength $input_hold_ports] inputs at -$::env(ECO_INPUT_HOLD_MARGIN) ns from [get_full_name [lindex $input_hold_reference 3]]"
  report_checks -path_delay min -from $input_hold_ports
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0.0 -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
if { ![info exists ::env(ECO_UNROUTE)] } {
  global_route -end_incremental
}

# Save the repaired database for a later session, where the repair of another mode or the routing runs apart
if { [info exists ::env(ECO_SAVE_ODB)] } {
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_SAVE_ODB)
}
