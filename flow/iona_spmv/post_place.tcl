# Top placement completion
source $::env(TOP_DIR)/scan_distribution.tcl
source $::env(TOP_DIR)/scan_nets.tcl

# Repair setup before the clock tree, because the top's buses cross the die. Rebuffering is left out,
# since on this design it strung dozens of buffers on side paths of the stream ports.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -sequence "unbuffer,sizeup,swap,clone,split"
detailed_placement
estimate_parasitics -placement
