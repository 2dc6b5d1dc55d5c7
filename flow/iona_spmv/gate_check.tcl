# Placement gate on the saved global placement
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc
if {[info exists ::env(GATE_SPOIL)] && $::env(GATE_SPOIL) ne ""} {
  puts "Gate: applying $::env(GATE_SPOIL) to the database in memory"
  source $::env(GATE_SPOIL)
}
source $::env(TOP_DIR)/placement_gate.tcl
