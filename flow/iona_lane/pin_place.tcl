# Lane pins on the north edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set pitch [dict get $::lane_floorplan track_pitch]
lassign [dict get $::lane_floorplan pin_span] span_left span_right

# Interface groups, west to east, following the macro row below
set groups {
  {xreq_*}
  {xret_* xq_pop*}
  {ret_*}
  {slot_* lane_retire}
  {clk rst_n lane_id* scan_*}
  {part_* term_*}
  {sq_pop sreq_*}
}

# Sort every port into exactly one group
set members {}
set total 0
foreach group $groups {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
      continue
    }
    foreach pattern $group {
      if { [string match $pattern $name] } {
        lappend names $name
        break
      }
    }
  }
  set names [lsort -dictionary $names]
  lappend members $names
  incr total [llength $names]
}
set sorted [lsort [concat {*}$members]]
if { [llength $sorted] != [llength [lsort -unique $sorted]] } {
  utl::error FLW 903 "A port matches two pin groups"
}
foreach bterm [$block getBTerms] {
  if { [[$bterm getNet] getSigType] ni {POWER GROUND} && [lsearch -exact -sorted $sorted [$bterm getName]] < 0 } {
    utl::error FLW 904 "Port [$bterm getName] is in no pin group"
  }
}

# Spread the pins evenly over the edge's tracks, with one empty slot between groups
set first_track [expr {int(ceil($span_left / $pitch))}]
set last_track [expr {int(floor($span_right / $pitch))}]
set slots [expr {$total + [llength $groups] - 1}]
set step [expr {double($last_track - $first_track) / ($slots - 1)}]
if { $step < 1 } {
  utl::error FLW 905 "$total pins do not fit [expr {$last_track - $first_track + 1}] tracks"
}
set pin_length 0.8
set slot 0
foreach names $members {
  set index 0
  foreach name $names {
    set layer [expr {$index % 2 == 0 ? "Metal2" : "Metal4"}]
    set x [expr {($first_track + round($slot * $step)) * $pitch}]
    set y [expr {$die_top - $pin_length / 2}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list 0.2 $pin_length]
    incr slot
    incr index
  }
  incr slot
}
puts [format "Placed %d pins on the north edge, %.2f tracks apart" $total $step]
