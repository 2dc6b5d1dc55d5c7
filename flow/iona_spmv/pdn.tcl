# Top power grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the partitions' TopMetal1 straps as placed, mirrored copies included
set straps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "iona_lane"} continue
  set box [$inst getBBox]
  set mirrored [expr {[$inst getOrient] in {MY R180}}]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "TopMetal1"} continue
        if {$mirrored} {
          set left [expr {[$box xMax] - [$shape xMax]}]
        } else {
          set left [expr {[$box xMin] + [$shape xMin]}]
        }
        lappend straps [list [$mterm getName] [expr {$left / double($dbu)}] [expr {[$shape getDX] / double($dbu)}]]
      }
    }
  }
}
set straps [lsort -unique -real -index 1 $straps]
set ::lane_straps $straps
puts "Power: [llength $straps] partition straps"

# Draw TopMetal2 north and south, against its preferred direction, until the grid is built
# The flow builds it after this script, and rails.tcl turns TopMetal2 back.
[[ord::get_db_tech] findLayer TopMetal2] setDirection VERTICAL

# Core grid: Metal1 rails, and TopMetal1 and TopMetal2 straps over the partitions' straps
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
foreach strap $straps {
  lassign $strap net left width
  set offset [expr {$left + $width / 2 - $core_left}]
  foreach layer {TopMetal1 TopMetal2} {
    add_pdn_stripe -grid core -layer $layer -nets $net -width $width -offset $offset -pitch 1000 -number_of_straps 1
  }
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partition grids: TopMetal2 over the partitions' TopMetal1 supply pins
define_pdn_grid -name lanes -macro -cells iona_lane -grid_over_boundary
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# SRAM grids: Metal5 straps east and west across their Metal4 supply pins
define_pdn_grid -name srams -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid srams -layer Metal5 -width 2.0 -spacing 2.0 -pitch 16.0 -offset 4.0
add_pdn_connect -grid srams -layers {Metal4 Metal5}
add_pdn_connect -grid srams -layers {Metal5 TopMetal1}
