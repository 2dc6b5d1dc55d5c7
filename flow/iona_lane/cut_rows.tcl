# Rows and placement clear of the macro halos
source $::env(OBJECTS_DIR)/lane_floorplan.tcl
lassign [dict get $::lane_floorplan row_halo] halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# Block the halos for the global placer too, which does not follow the rows
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  set x1 [expr {max([$core xMin], [$box xMin] - round($halo_x * $dbu))}]
  set x2 [expr {min([$core xMax], [$box xMax] + round($halo_x * $dbu))}]
  set y2 [expr {min([$core yMax], [$box yMax] + round($halo_y * $dbu))}]
  odb::dbBlockage_create $block $x1 [$box yMin] $x2 $y2
}
