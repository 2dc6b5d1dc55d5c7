# TopMetal2 wide-line spacing check

# Read the database named by TM2_ODB, and spoil it in memory when TM2_SPOIL names a script
read_db $::env(TM2_ODB)
if {[info exists ::env(TM2_SPOIL)] && $::env(TM2_SPOIL) ne ""} {
  puts "TM2: applying $::env(TM2_SPOIL) to the database in memory"
  source $::env(TM2_SPOIL)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set wide [expr {5.0 * $dbu}]
set run_limit [expr {50.0 * $dbu}]
set space_limit [expr {5.0 * $dbu}]

# Collect every TopMetal2 rectangle with its net: supply wires, vias and ports
# Signal routing stops at TopMetal1, so no signal wire is on TopMetal2.
set shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        foreach part [$via getBoxes] {
          if {[$part getTechLayer] ne "NULL" && [[$part getTechLayer] getName] eq "TopMetal2"} {
            lassign [$box getViaXY] x y
            lappend shapes [list [$net getName] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
              [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
          }
        }
      } elseif {[[$box getTechLayer] getName] eq "TopMetal2"} {
        lappend shapes [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "TopMetal2"} {
          lappend shapes [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
}
puts "TM2: [llength $shapes] shapes on TopMetal2"
if {![llength $shapes]} {
  puts "TM2: FAIL, no TopMetal2 shape to measure"
  exit 1
}

# Join shapes of one net that touch or overlap into lines
set count [llength $shapes]
for {set i 0} {$i < $count} {incr i} {
  set line($i) $i
}
proc find_line {i} {
  upvar line line
  while {$line($i) != $i} {
    set line($i) $line($line($i))
    set i $line($i)
  }
  return $i
}
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $shapes $i] net_a ax1 ay1 ax2 ay2
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    lassign [lindex $shapes $j] net_b bx1 by1 bx2 by2
    if {$net_a eq $net_b && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
      set line([find_line $i]) [find_line $j]
    }
  }
}

# Measure every pair of shapes on different lines that face each other
# A pair fails where one is wider than 5 um and they run side by side for over 50 um less than 5 um apart.
set violations 0
set worst {}
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $shapes $i] net_a ax1 ay1 ax2 ay2
  set width_a [expr {min($ax2 - $ax1, $ay2 - $ay1)}]
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    if {[find_line $i] == [find_line $j]} continue
    lassign [lindex $shapes $j] net_b bx1 by1 bx2 by2
    set width_b [expr {min($bx2 - $bx1, $by2 - $by1)}]
    if {max($width_a, $width_b) <= $wide} continue
    set gap_x [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
    set gap_y [expr {max($by1 - $ay2, $ay1 - $by2)}]
    if {$gap_x >= 0 && $gap_y < 0} {
      set space $gap_x
      set run [expr {min($ay2, $by2) - max($ay1, $by1)}]
    } elseif {$gap_y >= 0 && $gap_x < 0} {
      set space $gap_y
      set run [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    } else {
      continue
    }
    if {$run <= $run_limit || $space >= $space_limit} continue
    incr violations
    if {$violations <= 20} {
      puts [format "TM2: violation %s and %s %.2f um apart over %.2f um, at (%.2f %.2f) and (%.2f %.2f)" \
        $net_a $net_b [expr {$space / double($dbu)}] [expr {$run / double($dbu)}] \
        [expr {$ax1 / double($dbu)}] [expr {$ay1 / double($dbu)}] [expr {$bx1 / double($dbu)}] [expr {$by1 / double($dbu)}]]
    }
  }
}

if {$violations} {
  puts "TM2: FAIL, $violations pairs of TopMetal2 lines closer than 5 um"
  exit 1
}
puts "TM2: PASS, no TopMetal2 line wider than 5 um runs within 5 um of another for over 50 um"
