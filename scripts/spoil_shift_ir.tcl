# Lane supply reaching its grid at one point, for testing the shift IR check
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Replace the supply pins of each net by one 4 um by 4 um pin at the north end of its westmost TopMetal1 strap
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set west ""
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "TopMetal1" && ($west eq "" || [$box xMin] < [lindex $west 0])} {
          set west [list [$box xMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $bpin
    }
  }
  lassign $west left right top
  set bpin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer TopMetal1] $left [expr {$top - 4 * $dbu}] $right $top
  $bpin setPlacementStatus FIRM
  puts "Spoiled: $name fed only at ([expr {$left / double($dbu)}], [expr {$top / double($dbu)}]) um on TopMetal1"
}
