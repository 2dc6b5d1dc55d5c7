# Placement gate spoils
set block [ord::get_db_block]

# Leave a partition input untimed
set_false_path -to [get_pins u_lane0/part_credit]

# Move an SRAM off the manufacturing grid
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 1}] $y
    $inst setPlacementStatus FIRM
    puts "Spoil: moved [$inst getName] by one database unit"
    break
  }
}

# Disconnect one cell's supply
foreach inst [$block getInsts] {
  if {[string match sg13g2_nand2_1 [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    puts "Spoil: disconnected [$inst getName]/VDD"
    break
  }
}
