# Antenna diodes at the partitions' edges
# The lane abstract carries no antenna values, so check_antennas cannot see the gate area behind its inputs,
# nor the partitions' drivers when they reach a top gate. Give the lane's inputs their gate area, and put a diode
# beside each partition input and beside each top gate that a partition drives, before global routing.
# The flow sources this hook inside a procedure, so the values that add_diode reads live in the global namespace.
source $::env(TOP_DIR)/lane_antenna.tcl

set block [ord::get_db_block]
set ::antenna_diode [[ord::get_db] findMaster sg13g2_antennanp]
set ::antenna_core [$block getCoreArea]
set ::antenna_strip_bottom [$::antenna_core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "iona_lane"} {
    set ::antenna_strip_bottom [expr {max($::antenna_strip_bottom, [[$inst getBBox] yMax])}]
  }
}

# Place a diode on a net near a point, inside the logic strip
proc add_diode {net x y name} {
  set diode $::antenna_diode
  set core $::antenna_core
  set strip_bottom $::antenna_strip_bottom
  set cell [odb::dbInst_create [ord::get_db_block] $diode $name]
  # The scan_en chains to the lanes are held from repair, and a diode changes no timing there.
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$cell findITerm A] connect $net
  $net setDoNotTouch $held
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$diode getWidth]))}]
  set y [expr {max($strip_bottom, min($y, [$core yMax] - [$diode getHeight]))}]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}

set inputs 0
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "iona_lane"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    set pin [[$iterm getMTerm] getName]
    regsub -all {[^A-Za-z0-9]} "[$inst getName]_$pin" _ suffix
    if {[$iterm isInputSignal]} {
      add_diode $net $x $y "antenna_$suffix"
      incr inputs
    } elseif {[$iterm isOutputSignal]} {
      set index 0
      foreach load [$net getITerms] {
        if {$load eq $iterm || ![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        lassign [[$load getInst] getLocation] load_x load_y
        add_diode $net $load_x $load_y "antenna_${suffix}_$index"
        incr index
        incr gates
      }
    }
  }
}
puts "Antenna: $inputs diodes at partition inputs, $gates at gates the partitions drive"

global_connect
detailed_placement
check_placement -verbose

# Release the scan_en chains to the lanes
# They were held through the placement and tree repairs. The router's antenna repair may need a diode on them.
foreach net [$block getNets] {
  if { [string match scan_en_lanes* [$net getName]] } {
    $net setDoNotTouch 0
  }
}
