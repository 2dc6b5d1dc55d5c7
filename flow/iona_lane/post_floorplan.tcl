# Lane floorplan completion
source $::env(COMMON_DIR)/scan_replace.tcl
source $::env(LANE_DIR)/pin_place.tcl
