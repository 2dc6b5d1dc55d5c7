# Timing repair and routing on the routed database, in one session
source $::env(COMMON_DIR)/eco_repair.tcl
source $::env(COMMON_DIR)/eco_route.tcl
