# Shared tie cells
# The floorplan gives every tied pin its own tie cell, one per flop whose RESET_B is held high.
# Regroup the pins of each tie cell type by location, up to the kit's fanout limit per cell,
# once global placement has put the loads where they will stay.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tie_fanout 8
set band [expr {round(10 * 3.78 * $dbu)}]
set reach [expr {round(100.0 * $dbu)}]

foreach {master_name kind output} {sg13g2_tiehi high L_HI sg13g2_tielo low L_LO} {
  set master [[ord::get_db] findMaster $master_name]

  # Collect the loads of every tie net that reaches no port
  set loads {}
  set old_ties 0
  foreach inst [$block getInsts] {
    if { [$inst getMaster] ne $master } {
      continue
    }
    set net [[$inst findITerm $output] getNet]
    if { $net ne "NULL" && [llength [$net getBTerms]] > 0 } {
      continue
    }
    if { $net ne "NULL" } {
      foreach iterm [$net getITerms] {
        if { [$iterm getInst] eq $inst } {
          continue
        }
        lassign [$iterm getAvgXY] found x y
        if { !$found } {
          lassign [[$iterm getInst] getLocation] x y
        }
        set row [expr {$y / $band}]
        set key [expr {$row % 2 == 0 ? $x : -$x}]
        lappend loads [list $iterm $row $key $x $y]
        $iterm disconnect
      }
      odb::dbNet_destroy $net
    }
    odb::dbInst_destroy $inst
    incr old_ties
  }

  # Walk the loads in a serpentine of bands, and cut a new group at the limit or at a long step
  set clusters {}
  set cluster {}
  foreach load [lsort -integer -index 1 [lsort -integer -index 2 $loads]] {
    lassign $load iterm row key x y
    if { [llength $cluster] > 0 } {
      lassign [lindex $cluster 0] first_iterm first_row first_key first_x first_y
      if { [llength $cluster] == $tie_fanout || abs($x - $first_x) + abs($y - $first_y) > $reach } {
        lappend clusters $cluster
        set cluster {}
      }
    }
    lappend cluster $load
  }
  if { [llength $cluster] > 0 } {
    lappend clusters $cluster
  }

  # Place one tie cell at the middle of each group
  set index 0
  foreach cluster $clusters {
    set net [odb::dbNet_create $block "tie_${kind}_net_$index"]
    $net setSigType SIGNAL
    set tie [odb::dbInst_create $block $master "tie_${kind}_$index"]
    [$tie findITerm $output] connect $net
    set xs {}
    set ys {}
    foreach load $cluster {
      [lindex $load 0] connect $net
      lappend xs [lindex $load 3]
      lappend ys [lindex $load 4]
    }
    set middle [expr {[llength $cluster] / 2}]
    $tie setLocation [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
    $tie setPlacementStatus PLACED
    incr index
  }
  puts "Tie cells: [llength $loads] pins on $old_ties $master_name cells now share $index cells"
}
global_connect
