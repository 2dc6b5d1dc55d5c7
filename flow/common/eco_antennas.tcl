# Antenna repair on a routed database, for the repair stage's routing and its touch-up
# Diode rounds first: repair_antennas places a diode by each violating pin and the detailed router connects it.
# A lane input can stay over the ratio that way: its pin is on Metal2 at the lane's edge, the top's wire reaches
# it down a Metal2 run, and the router may join the new diode over Metal3, so that the run at the pin keeps no
# diode on its own layer (one such net after three and after five rounds on the top built on the rebuilt lane).
# For each lane pin still over the ratio, a buffer then goes beside the pin, outside the lane: the long wire ends
# at the buffer's input, which the diode rounds protect like any top gate, and the pin keeps a wire of a few um.
# A violation that is left after that, or one at a pin that is not a lane input, stops the stage.

# Lane pins that the antenna report lists with a violated layer
proc eco_antenna_lane_pins { report } {
  set pins {}
  set pin ""
  set master ""
  set file [open $report]
  while { [gets $file line] >= 0 } {
    if { [regexp {^\s*Pin:\s+(\S+)\s+\((\S+)\)} $line -> pin master] } {
      continue
    }
    if { [string match "*VIOLATED*" $line] && $pin ne "" && $master eq "iona_lane" && [lsearch -exact $pins $pin] < 0 } {
      lappend pins $pin
    }
  }
  close $file
  return $pins
}

# A point 2 um outside the lane's edge that is nearest to the pin, in database units
proc eco_antenna_outside { iterm } {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set lane [[$iterm getInst] getBBox]
  set gap [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set edges [list \
    [list [expr {$x - [$lane xMin]}] [expr {[$lane xMin] - $gap}] $y] \
    [list [expr {[$lane xMax] - $x}] [expr {[$lane xMax] + $gap}] $y] \
    [list [expr {$y - [$lane yMin]}] $x [expr {[$lane yMin] - $gap}]] \
    [list [expr {[$lane yMax] - $y}] $x [expr {[$lane yMax] + $gap}]]]
  return [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2]
}

# Put a buffer beside each of the given lane pins, outside the lane, and route the nets on both sides of it again
proc eco_antenna_buffer_pins { pins drc_report } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  global_route -start_incremental
  set fixed {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
  set touched {}
  set index 0
  foreach pin $pins {
    set slash [string last / $pin]
    set iterm [[$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]]
    set net [$iterm getNet]
    lassign [eco_antenna_outside $iterm] x y
    while { [$block findInst eco_antenna_buf_$index] ne "NULL" } {
      incr index
    }
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [get_pins $pin] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_antenna_buf_$index -net_name eco_antenna_net_$index
    set new [$iterm getNet]
    puts "Antennas: $pin now on [$new getName], driven by eco_antenna_buf_$index; [$net getName] ends at the buffer"
    lappend touched $net $new
  }
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  foreach net $touched {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $drc_report -verbose 1
}

# Diode rounds, then a buffer at each lane pin that they leave over the ratio, then diode rounds again
proc eco_antenna_repair { drc_report antenna_report stage code } {
  set rounds 0
  while { [check_antennas] > 0 && $rounds < 3 } {
    repair_antennas -ratio_margin 10
    detailed_route -output_drc $drc_report -verbose 1
    incr rounds
  }
  if { [check_antennas -report_file $antenna_report] == 0 } {
    return
  }
  set pins [eco_antenna_lane_pins $antenna_report]
  puts "Antennas: [llength $pins] lane pins over the ratio after $rounds diode rounds: $pins"
  if { [llength $pins] > 0 } {
    eco_antenna_buffer_pins $pins $drc_report
    set rounds 0
    while { [check_antennas] > 0 && $rounds < 2 } {
      repair_antennas -ratio_margin 10
      detailed_route -output_drc $drc_report -verbose 1
      incr rounds
    }
  }
  if { [check_antennas -report_file $antenna_report] > 0 } {
    utl::error FLW $code "Antenna violations remain after the $stage's repair"
  }
}
