# Lane outline from the synthesized netlist
set floorplan_tcl $::env(OBJECTS_DIR)/lane_floorplan.tcl
exec $::env(PYTHON_EXE) $::env(LANE_DIR)/floorplan.py \
  --netlist $::env(RESULTS_DIR)/1_2_yosys.v \
  --lef $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) \
  --output $floorplan_tcl >@ stdout
source $floorplan_tcl
