# Top supply rails and taps

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set topmetal1 [$tech findLayer TopMetal1]
set topmetal2 [$tech findLayer TopMetal2]
$topmetal2 setDirection HORIZONTAL

# Edge rails
# Each edge has a VSS rail next to the core and a VDD rail outside it, on TopMetal2, 10 um wide and 6 um apart,
# which keeps the 5 um that wide TopMetal2 lines need. VSS straps run on into the inner rail on TopMetal2.
# VDD straps pass under it on TopMetal1 and join the outer rail through via arrays.
set via_rule [$tech findViaGenerateRule viagen67]
set core [$block getCoreArea]
set rail_width [expr {10 * $dbu}]
set rail_gap [expr {round(3.24 * $dbu)}]
set rail_spacing [expr {6 * $dbu}]
set overlap $dbu
set rail_left [expr {[$core xMin] - 28 * $dbu}]
set rail_right [expr {[$core xMax] + 28 * $dbu}]

# Return the TopMetal1 to TopMetal2 via array that fills a strap's crossing with a rail
proc rail_via {block via_rule width height} {
  set tech [ord::get_db_tech]
  set name "rail_via_${width}_${height}"
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set via [odb::dbVia_create $block $name]
  $via setViaGenerateRule $via_rule
  set params [$via getViaParams]
  $params setBottomLayer [$tech findLayer TopMetal1]
  $params setCutLayer [$tech findLayer TopVia2]
  $params setTopLayer [$tech findLayer TopMetal2]
  $params setXCutSize 900
  $params setYCutSize 900
  $params setXCutSpacing 1060
  $params setYCutSpacing 1060
  $params setXBottomEnclosure 500
  $params setYBottomEnclosure 500
  $params setXTopEnclosure 500
  $params setYTopEnclosure 500
  $params setNumCutCols [expr {($width - 1000 + 1060) / 1960}]
  $params setNumCutRows [expr {($height - 1000 + 1060) / 1960}]
  $via setViaParams $params
  return $via
}

foreach edge {south north} {
  if {$edge eq "south"} {
    set core_edge [$core yMin]
    set inward 1
  } else {
    set core_edge [$core yMax]
    set inward -1
  }
  set inner_near [expr {$core_edge - $inward * $rail_gap}]
  set inner_far [expr {$inner_near - $inward * $rail_width}]
  set outer_near [expr {$inner_far - $inward * $rail_spacing}]
  set outer_far [expr {$outer_near - $inward * $rail_width}]
  set rails [dict create VSS [list $inner_near $inner_far] VDD [list $outer_near $outer_far]]

  dict for {net span} $rails {
    set swire [lindex [[$block findNet $net] getSWires] 0]
    lassign [lsort -integer $span] low high
    odb::dbSBox_create $swire $topmetal2 $rail_left $low $rail_right $high RING
    lappend rail_centres($net) [expr {($low + $high) / 2.0 / $dbu}]
  }

  foreach strap $::lane_straps {
    lassign $strap net left width
    set swire [lindex [[$block findNet $net] getSWires] 0]
    set x1 [expr {round($left * $dbu)}]
    set x2 [expr {round(($left + $width) * $dbu)}]
    if {$net eq "VSS"} {
      set strap_end [expr {$core_edge + $inward * $overlap}]
      lassign [lsort -integer [list $strap_end [expr {$inner_near - $inward * $overlap}]]] low high
      odb::dbSBox_create $swire $topmetal2 $x1 $low $x2 $high STRIPE
    } else {
      # End the TopMetal1 bridge on the core edge, where it abuts the strap, so that it never enters
      # a partition's TopMetal1 obstruction.
      lassign [lsort -integer [list $core_edge $outer_far]] low high
      odb::dbSBox_create $swire $topmetal1 $x1 $low $x2 $high STRIPE
      set via [rail_via $block $via_rule [expr {$x2 - $x1}] $rail_width]
      odb::dbSBox_create $swire $via [expr {($x1 + $x2) / 2}] [expr {($outer_near + $outer_far) / 2}] STRIPE
    }
  }
}

# Supply taps, three on each edge rail at a sixth, a half and five sixths of the die width
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
foreach net {VDD VSS} {
  set taps {}
  foreach y $rail_centres($net) {
    foreach share {1 3 5} {
      lappend taps [format {["TopMetal2", %.2f, %.2f]} [expr {$die_width * $share / 6.0}] $y]
    }
  }
  puts "Power: $net taps [join $taps {, }]"
}
