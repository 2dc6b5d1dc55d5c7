# Top floorplan check

set check $::env(FLOORPLAN_CHECK)

# Targets of the specification and the plan
set lane_master iona_lane
set lane_names {u_lane0 u_lane1 u_lane2 u_lane3}
set orientations {R0 MY R0 MY}
set channel_limit 30.0
set pitch 0.48
set target_utilization 56.0
set crossbar_patterns {xreq_* sreq_* ret_* xret_*}

# Edge of each interface, by port name
set edge_patterns {
  west {nz_*}
  east {res_*}
  north {host_* reg_* scan_* clk rst_n hk_clk hk_rst_n}
}

set failures 0
proc report_check {name ok detail} {
  global failures
  set detail [string trimright $detail]
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc stop {message} {
  puts "FAIL $::check: $message"
  exit 1
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Return whether a master is a standard cell with signal pins, which leaves out fill, decap and taps
proc logic_cell {master} {
  if {![string match CORE* [$master getType]]} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

# Load both databases, and spoil the copies in memory when asked
foreach key {FLOORPLAN_ODB FLOORPLAN_LANE_ODB FLOORPLAN_INTERFACE} {
  if {![info exists ::env($key)] || ![file exists $::env($key)]} {
    stop "$key: no file [expr {[info exists ::env($key)] ? $::env($key) : {}}]"
  }
}
puts "Floorplan: top from $::env(FLOORPLAN_ODB)"
read_db $::env(FLOORPLAN_ODB)
puts "Floorplan: lane from $::env(FLOORPLAN_LANE_ODB)"
set lane_database [odb::dbDatabase_create]
odb::read_db $lane_database $::env(FLOORPLAN_LANE_ODB)
set lane_block [[$lane_database getChip] getBlock]
if {[info exists ::env(FLOORPLAN_SPOIL)] && $::env(FLOORPLAN_SPOIL) ne ""} {
  puts "Floorplan: spoiling the copies in memory with $::env(FLOORPLAN_SPOIL)"
  source $::env(FLOORPLAN_SPOIL)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Lanes west to east
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master} {
    lappend lanes [list [[$inst getBBox] xMin] $inst]
  }
}
set lanes [lmap entry [lsort -integer -index 0 $lanes] { lindex $entry 1 }]
set names [lmap inst $lanes { $inst getName }]
report_check lane_count [expr {[llength $lanes] == [llength $lane_names]}] \
  "[llength $lanes] instances of $lane_master, [llength $lane_names] planned"
if {[llength $lanes] == 0} {
  stop "no $lane_master to check"
}
report_check lane_order [expr {$names eq $lane_names}] "west to east: [join $names {, }]"
set placed [lmap inst $lanes { expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER PLACED}} }]
report_check lane_placed [expr {[lsearch $placed 0] < 0}] \
  "[join [lmap inst $lanes { format {%s %s} [$inst getName] [$inst getPlacementStatus] }] {, }]"
report_check lane_orientation [expr {[lmap inst $lanes { $inst getOrient }] eq $orientations}] \
  "west to east: [join [lmap inst $lanes { $inst getOrient }] {, }], planned [join $orientations {, }]"

# One row on the core's south edge, on the track pitch
set bottoms [lsort -unique [lmap inst $lanes { [$inst getBBox] yMin }]]
set tops [lsort -unique [lmap inst $lanes { [$inst getBBox] yMax }]]
report_check lane_row [expr {[llength $bottoms] == 1 && [llength $tops] == 1}] \
  "bottoms at [join [lmap y $bottoms { microns $y }] {, }] um, tops at [join [lmap y $tops { microns $y }] {, }] um"
report_check lane_south [expr {[lindex $bottoms 0] == [$core yMin] && [llength $bottoms] == 1}] \
  "lanes stand on y [microns [lindex $bottoms 0]] um, the core's south edge is at [microns [$core yMin]] um"
set off_pitch {}
foreach inst $lanes {
  set x [microns [[$inst getBBox] xMin]]
  if {abs($x / $pitch - round($x / $pitch)) > 1e-4} {
    lappend off_pitch "[$inst getName] at $x"
  }
}
report_check lane_pitch [expr {[llength $off_pitch] == 0}] \
  "lane origins at [join [lmap inst $lanes { microns [[$inst getBBox] xMin] }] {, }] um, pitch $pitch um [join $off_pitch {, }]"

# Channels between neighbours: no overlap, at most 30 um, and nothing placed in them
set row_bottom [tcl::mathfunc::min {*}[lmap inst $lanes { [$inst getBBox] yMin }]]
set row_top [tcl::mathfunc::max {*}[lmap inst $lanes { [$inst getBBox] yMax }]]
set channels {}
foreach west [lrange $lanes 0 end-1] east [lrange $lanes 1 end] {
  set left [[$west getBBox] xMax]
  set right [[$east getBBox] xMin]
  set width [microns [expr {$right - $left}]]
  set label "[$west getName] to [$east getName]"
  report_check channel_width [expr {$width > 0 && $width <= $channel_limit}] \
    [format "%s: %.2f um, limit %.0f um%s" $label $width $channel_limit [expr {$width <= 0 ? ", the lanes overlap" : ""}]]
  if {$width > 0} {
    lappend channels [list $label $left $right]
  }
}
foreach channel $channels {
  lassign $channel label left right
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lane_master || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $row_bottom && [$box yMin] < $row_top} {
      lappend intruders [$inst getName]
    }
  }
  set rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $row_bottom && [$box yMin] < $row_top} {
      incr rows
    }
  }
  report_check channel_plain [expr {[llength $intruders] == 0 && $rows == 0}] \
    "$label: [llength $intruders] instances and $rows rows in the channel [lrange $intruders 0 4]"
}

# No macro overlaps another
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  }
}
set overlaps {}
foreach first $macros {
  set a [$first getBBox]
  foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend overlaps "[$first getName] and [$second getName]"
    }
  }
}
report_check macro_overlap [expr {[llength $overlaps] == 0}] \
  "[llength $overlaps] overlapping pairs among [llength $macros] macros [lrange $overlaps 0 3]"

# Partition pins on the lanes' north edges, crossbar pins among them
foreach inst $lanes {
  set top [[$inst getBBox] yMax]
  set pins 0
  set crossbar 0
  set astray {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    incr pins
    foreach pattern $crossbar_patterns {
      if {[string match $pattern [$mterm getName]]} {
        incr crossbar
        break
      }
    }
    if {[[$iterm getBBox] yMax] != $top} {
      lappend astray "[$mterm getName] at y [microns [[$iterm getBBox] yMax]]"
    }
  }
  report_check lane_pins [expr {$pins > 0 && $crossbar > 0 && [llength $astray] == 0}] \
    "[$inst getName]: $crossbar crossbar pins among $pins signal pins, [llength $astray] off the north edge [lrange $astray 0 4]"
}

# Top ports of the interface document, each on the edge of its interface
set stream [open $::env(FLOORPLAN_INTERFACE)]
set lines [split [read $stream] \n]
close $stream
set documented {}
set name ""
set first [lsearch -exact $lines Ports]
foreach line [lrange $lines [expr {$first < 0 ? [llength $lines] : $first + 2}] end] {
  if {[regexp {^[-=~]{3,}$} $line]} break
  if {[regexp {^\s*\* - ``(\w+)``} $line -> port]} {
    set name $port
    set fields {}
  } elseif {$name ne "" && [regexp {^\s+- (\S+)} $line -> value]} {
    lappend fields $value
    if {[llength $fields] == 2} {
      lappend documented $name [lindex $fields 0] [lindex $fields 1]
      set name ""
    }
  }
}
report_check interface_ports [expr {[llength $documented] > 0}] \
  "[expr {[llength $documented] / 3}] ports in the table of $::env(FLOORPLAN_INTERFACE)"

set found [dict create]
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  regexp {^([^\[]+)} [$bterm getName] -> base
  dict lappend found $base $bterm
}
foreach {port direction width} $documented {
  set edge ""
  dict for {side patterns} $edge_patterns {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        set edge $side
      }
    }
  }
  if {$edge eq ""} {
    report_check port_$port 0 "no edge is planned for its interface"
    continue
  }
  set bterms [expr {[dict exists $found $port] ? [dict get $found $port] : {}}]
  set wrong {}
  foreach bterm $bterms {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      lappend shapes {*}[$bpin getBoxes]
    }
    set on_edge [expr {[llength $shapes] > 0}]
    foreach shape $shapes {
      switch $edge {
        west {set on_edge [expr {$on_edge && [$shape xMin] == [$die xMin]}]}
        east {set on_edge [expr {$on_edge && [$shape xMax] == [$die xMax]}]}
        north {set on_edge [expr {$on_edge && [$shape yMax] == [$die yMax]}]}
      }
    }
    set io [string tolower [$bterm getIoType]]
    if {!$on_edge} {
      lappend wrong "[$bterm getName] off the $edge edge"
    } elseif {![string match ${direction}* $io]} {
      lappend wrong "[$bterm getName] is $io"
    }
  }
  set count_ok [expr {[llength $bterms] == $width}]
  report_check port_$port [expr {$count_ok && [llength $wrong] == 0}] \
    "[llength $bterms] of $width bits on the $edge edge, [llength $wrong] wrong [lrange $wrong 0 3]"
  dict unset found $port
}
report_check undocumented_ports [expr {[dict size $found] == 0}] \
  "[dict size $found] top ports missing from the interface document [lrange [dict keys $found] 0 4]"

# Lane utilization on its final layout
# The target is given to the whole percent, so a figure that rounds to 56% meets it.
set lane_dbu [$lane_block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$lane_block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($lane_dbu * $lane_dbu)}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[logic_cell $master] || [$master getType] eq "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set lane_core [$lane_block getCoreArea]
set core_area [expr {[$lane_core dx] * [$lane_core dy] / double($lane_dbu * $lane_dbu)}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
report_check lane_utilization [expr {round($utilization) == round($target_utilization)}] \
  [format "cells %.0f um2 and macros %.0f um2 over core %.0f um2 is %.2f%%, target %.0f%% (55.5%% up to 56.5%%)" \
    $cell_area $macro_area $core_area $utilization $target_utilization]

if {$failures > 0} {
  puts "FAIL $check: $failures items failed"
  exit 1
}
puts "PASS $check: lanes, channels, pins and lane utilization as planned"
