# Deliberate faults for testing the top floorplan check
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]

# Turn the second lane back to R0 where it stands, and move the fourth 42 pitches east
set lane [$block findInst u_lane1]
set box [$lane getBBox]
set x [$box xMin]
set y [$box yMin]
$lane setPlacementStatus PLACED
$lane setOrient R0
$lane setLocation $x $y
set lane [$block findInst u_lane3]
lassign [$lane getLocation] x y
$lane setPlacementStatus PLACED
$lane setLocation [expr {$x + round(20.16 * $dbu)}] $y

# Put a buffer in the first channel
set west [[$block findInst u_lane0] getBBox]
foreach inst [$block getInsts] {
  if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$west xMax] + 5 * $dbu}] [expr {[$west yMin] + 400 * $dbu}]
    puts "Spoiled: [$inst getName] moved into the channel east of u_lane0"
    break
  }
}

# Move a stream input to the north edge
place_pin -pin_name nz_tvalid -layer Metal2 -location [list 2400.0 [expr {$die_top - 0.4}]] -pin_size {0.2 0.8}

# Take the hold buffers out of the lane, which lowers its utilization by about a point
set removed 0
foreach inst [$lane_block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "Spoiled: u_lane1 in R0, u_lane3 20.16 um east, nz_tvalid on the north edge, $removed hold buffers out of the lane"
