# Top global placement completion
source $::env(COMMON_DIR)/port_buffers.tcl
source $::env(TOP_DIR)/memory_registers.tcl
source $::env(TOP_DIR)/scan_stitch.tcl
source $::env(COMMON_DIR)/tie_share.tcl
source $::env(TOP_DIR)/placement_gate.tcl
