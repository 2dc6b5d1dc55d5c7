# Top pins by interface

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

# Return the signal ports that match any pattern, in bus order
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Interfaces of each edge
set west [ports_matching {nz_*}]
set east [ports_matching {res_*}]
set north [concat [ports_matching {host_*}] [ports_matching {clk rst_n hk_clk hk_rst_n}] \
  [ports_matching {reg_*}] [ports_matching {scan_*}]]

# Stop on a port that no edge takes
set placed [concat $west $east $north]
if {[llength $placed] != [llength [lsort -unique $placed]]} {
  utl::error FLW 930 "A port belongs to two edges"
}
foreach name [ports_matching {*}] {
  if {$name ni $placed} {
    utl::error FLW 931 "Port $name belongs to no edge"
  }
}

# Find the strip's height range below the SRAMs, where the stream logic sits
set strip_bottom 0
set strip_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "iona_lane"} {
    set strip_bottom [expr {max($strip_bottom, [$box yMax] / double($dbu))}]
  } elseif {[string match RM_IHPSG13_* $master]} {
    set strip_top [expr {min($strip_top, [$box yMin] / double($dbu))}]
  }
}
set side_middle [expr {($strip_bottom + $strip_top) / 2}]

# Place the stream pins on Metal3, two tracks apart, centred beside the strip
set side_pitch 0.84
foreach {names x} [list $west [expr {$die_left + 0.4}] $east [expr {$die_right - 0.4}]] {
  set y [expr {round(($side_middle - [llength $names] * $side_pitch / 2) / 0.42) * 0.42}]
  foreach name $names {
    place_pin -pin_name $name -layer Metal3 -location [list $x $y] -pin_size {0.8 0.2}
    set y [expr {$y + $side_pitch}]
  }
}

# Place the north pins on Metal2 and Metal4 alternately, two tracks apart, centred on the die
set north_pitch 0.96
set x [expr {round((($die_left + $die_right) / 2 - [llength $north] * $north_pitch / 2) / 0.48) * 0.48}]
set index 0
foreach name $north {
  set layer [expr {$index % 2 == 0 ? "Metal2" : "Metal4"}]
  place_pin -pin_name $name -layer $layer -location [list $x [expr {$die_top - 0.4}]] -pin_size {0.2 0.8}
  set x [expr {$x + $north_pitch}]
  incr index
}
puts "Pins: [llength $west] west, [llength $east] east, [llength $north] north"
