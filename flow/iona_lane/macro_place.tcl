# SRAM row along the south edge
source $::env(OBJECTS_DIR)/lane_floorplan.tcl
set block [ord::get_db_block]

# Fill each slot with the next instance of its master, in name order
set placed {}
foreach slot [dict get $::lane_floorplan macro_slots] {
  lassign $slot master x y orientation
  set candidates {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq $master && [lsearch -exact $placed [$inst getName]] < 0 } {
      lappend candidates [$inst getName]
    }
  }
  if { [llength $candidates] == 0 } {
    utl::error FLW 901 "No instance of $master is left for the slot at $x $y"
  }
  set name [lindex [lsort -dictionary $candidates] 0]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus LOCKED
  lappend placed $name
  puts "Placed $name ($master) at $x $y $orientation"
}

# Check that no macro is left over
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" && [lsearch -exact $placed [$inst getName]] < 0 } {
    utl::error FLW 902 "Macro [$inst getName] has no slot in the floorplan"
  }
}
