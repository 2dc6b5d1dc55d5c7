# Top floorplan completion
source $::env(COMMON_DIR)/scan_replace.tcl
