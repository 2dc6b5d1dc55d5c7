# Repeater chains
# Hook scripts run inside a procedure, so the settings that these procedures share are global: ::chain_repeater
# (the master), ::chain_step and ::chain_near (database units), ::chain_run_y (the height of the run above the
# lanes) and ::chain_nets, which collects every net built.

# Place a new buffer
proc chain_buffer { name master x y input output } {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# Drop buffers left without loads, up to the chain's own driver
proc drop_dead_buffers { net keep } {
  while { $net ne "NULL" } {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set driver [$net getFirstOutput]
    if { [llength $loads] > 0 || [llength [$net getBTerms]] > 0 || $driver eq "NULL" } {
      return
    }
    set inst [$driver getInst]
    if { $inst eq $keep || ![string match {sg13g2_buf_*} [[$inst getMaster] getName]] } {
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

# Chain the far loads of a driver in groups
# Loads within ::chain_near of the driver stay on its net. The others are grouped from west to east, a group
# taking every load within ::chain_near of its first, and each group is driven by the last repeater of its own chain. The
# chain runs vertically from the driver to the run above the lanes, or to the group's height if that is nearer,
# then horizontally.
proc chain_loads { driver loads stem } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set near $::chain_near
  set run_y $::chain_run_y
  set clock [expr {[[$driver getNet] getSigType] eq "CLOCK"}]
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach load $loads {
    lassign [$load getAvgXY] found x y
    if { abs($x - $driver_x) + abs($y - $driver_y) > $near } {
      lappend far [list $x $y $load]
    }
  }
  set far [lsort -real -index 0 $far]
  set group_index 0
  while { [llength $far] > 0 } {
    lassign [lindex $far 0] first_x first_y
    set group {}
    set rest {}
    foreach item $far {
      lassign $item x y load
      if { abs($x - $first_x) + abs($y - $first_y) <= $near } {
        lappend group $item
      } else {
        lappend rest $item
      }
    }
    set far $rest
    incr group_index

    # Centre of the group, and the route to it
    set sum_x 0.0
    set sum_y 0.0
    foreach item $group {
      set sum_x [expr {$sum_x + [lindex $item 0]}]
      set sum_y [expr {$sum_y + [lindex $item 1]}]
    }
    set target_x [expr {$sum_x / [llength $group]}]
    set target_y [expr {$sum_y / [llength $group]}]
    set turn_y [expr {abs($target_y - $driver_y) < abs($run_y - $driver_y) ? $target_y : $run_y}]
    set down [expr {abs($driver_y - $turn_y)}]
    set across [expr {abs($target_x - $driver_x)}]
    set length [expr {$down + $across + abs($turn_y - $target_y)}]
    set count [expr {max(1, int(ceil($length / double($::chain_step))))}]

    # Move the group's loads off their nets
    set old_nets {}
    foreach item $group {
      set load [lindex $item 2]
      lappend old_nets [$load getNet]
      $load disconnect
    }
    foreach net [lsort -unique $old_nets] {
      drop_dead_buffers $net [$driver getInst]
    }

    # Place the repeaters, the last one at the group's centre
    set net [$driver getNet]
    for { set index 1 } { $index <= $count } { incr index } {
      set distance [expr {$length * $index / double($count)}]
      if { $distance <= $down } {
        set x $driver_x
        set y [expr {$turn_y < $driver_y ? $driver_y - $distance : $driver_y + $distance}]
      } elseif { $distance <= $down + $across } {
        set along [expr {$distance - $down}]
        set x [expr {$target_x > $driver_x ? $driver_x + $along : $driver_x - $along}]
        set y $turn_y
      } else {
        set x $target_x
        set y $target_y
      }
      set name "${stem}_chain_${group_index}_$index"
      set next [odb::dbNet_create $block $name]
      chain_buffer $name $::chain_repeater $x $y $net $next
      if { $clock } {
        $next setSigType CLOCK
      }
      lappend ::chain_nets $next
      set net $next
    }
    foreach item $group {
      [lindex $item 2] connect $net
    }
    puts "Scan distribution: $stem group $group_index, [llength $group] loads, $count repeaters over [format %.0f [expr {$length / $dbu}]] um"
  }
}
