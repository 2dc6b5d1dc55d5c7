# TopMetal2 rail moved too close
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set topmetal2 [[ord::get_db_tech] findLayer TopMetal2]

# Find the southmost TopMetal2 rail of each net
foreach net {VDD VSS} {
  set lowest($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2" || [$box getWireShapeType] ne "RING"} continue
      if {$lowest($net) eq "" || [$box yMin] < [lindex $lowest($net) 1]} {
        set lowest($net) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Widen the south VDD rail towards the VSS rail, leaving 3 um between them
lassign $lowest(VSS) x1 inner_low x2 inner_high
lassign $lowest(VDD) x1 outer_low x2 outer_high
set swire [lindex [[$block findNet VDD] getSWires] 0]
odb::dbSBox_create $swire $topmetal2 $x1 $outer_low $x2 [expr {$inner_low - 3 * $dbu}] RING
puts "Spoiled: south VDD rail now ends 3 um below the VSS rail"
