# Deliberate faults for testing the floorplan check
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]

# Move one pin to the west edge and another half a pitch off its track
place_pin -pin_name {xreq_valid[0]} -layer Metal3 -location [list 0.4 600.0] -pin_size {0.8 0.2}
set shape [lindex [[lindex [[$block findBTerm {slot_valid}] getBPins] 0] getBoxes] 0]
set x [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu + 0.24}]
place_pin -pin_name slot_valid -layer Metal2 -location [list $x [expr {$die_top - 0.4}]] -pin_size {0.2 0.8}

# Turn the first SRAM's pins away from the logic
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus LOCKED
    break
  }
}

# Ask for signals on TopMetal1
set ::env(MAX_ROUTING_LAYER) TopMetal1
