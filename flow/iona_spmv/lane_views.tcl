# Lane views for the top level

# Read one corner only: with several corners loaded, write_timing_model gives every view the slow
# corner's clock-to-output.
set corner $::env(LANE_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(LANE_DB)
read_sdc $::env(PROJECT_DIR)/flow/sdc/iona_lane_views.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# Propagate the clocks once the lane has its tree, so that the arcs carry its real latency
set built 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    set built 1
    break
  }
}
if {$built} {
  set_propagated_clock [all_clocks]
}

# Estimate wires from the placement, if the database has one
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
    set placed 1
    break
  }
}
if {$placed} {
  estimate_parasitics -placement
}

file mkdir $::env(LANE_VIEWS)
write_timing_model -library_name iona_lane_$corner $::env(LANE_VIEWS)/iona_lane_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(LANE_VIEWS)/iona_lane.lef
}
puts "Lane views: $corner from $::env(LANE_DB), placement [expr {$placed ? "estimated" : "ignored"}],\
  clocks [expr {$built ? "propagated" : "ideal"}]"
