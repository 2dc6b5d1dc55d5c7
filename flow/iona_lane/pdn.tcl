# Lane power grid
source $::env(OBJECTS_DIR)/lane_floorplan.tcl

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails and TopMetal1 straps
# The straps are the partition's supply pins. They sit symmetric about the centre line,
# so that a mirrored copy lands on the same top-level straps.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set strap_width [dict get $::lane_floorplan strap_width]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
foreach net {VDD VSS} {
  set centres [dict get $::lane_floorplan [string tolower $net]_straps]
  set pitch [expr {[lindex $centres 1] - [lindex $centres 0]}]
  set offset [expr {[lindex $centres 0] - $core_left}]
  add_pdn_stripe -grid core -layer TopMetal1 -nets $net -width $strap_width \
    -pitch $pitch -offset $offset -extend_to_boundary
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
# Metal5 straps run east-west over each SRAM and cross its Metal4 supply pins.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 2.0 -pitch 16.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
