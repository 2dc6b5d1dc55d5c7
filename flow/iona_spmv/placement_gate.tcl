# Top placement gate
set block [ord::get_db_block]
set faults 0

# Return whether a pin belongs to a partition
proc on_partition {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    return 0
  }
  return [string equal [get_property [get_cells -of_objects $pin] ref_name] iona_lane]
}

# Timing constraints
# The lane's view carries the arcs of every mode, so in functional mode its shift clock pins are held at 0
# and its inputs also have checks against those stopped clocks. Pass a partition pin only when it is held
# constant, or when a path timed on clk or hk_clk ends there.
foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set message [lindex $error 0]
  set open {}
  foreach name [lrange $error 1 end] {
    if {[on_partition $name]} {
      set pin [get_pins $name]
      if {[string match *unclocked* $message] && [sta::pin_sim_logic_value $pin] in {0 1}} continue
      if {[string match *unconstrained* $message] && [get_property $pin slack_max] ne "INF"} continue
    }
    lappend open $name
  }
  if {[llength $open] > 0} {
    puts "Gate: $message [llength $open] left: [lrange $open 0 4]"
    incr faults
  } else {
    puts "Gate: passed at partition pins: $message"
  }
}
set floorplan_log [open $::env(LOG_DIR)/2_1_floorplan.log]
foreach line [split [read $floorplan_log] "\n"] {
  if {[regexp {WARNING STA-\d+\].* not found} $line]} {
    puts "Gate: a constraint matches nothing: $line"
    incr faults
  }
}
close $floorplan_log

# Macros inside the core, on the manufacturing grid, fixed and apart
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "Gate: macro $name is not fixed"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "Gate: macro $name leaves the core"
    incr faults
  }
  lassign [$inst getLocation] x y
  if {$x % $grid != 0 || $y % $grid != 0} {
    puts "Gate: macro $name is off the manufacturing grid"
    incr faults
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "Gate: macros $name and [$other getName] overlap"
      incr faults
    }
  }
  lappend macros $inst
}

# Supply pins and grids
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "Gate: supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      incr faults
    }
  }
}

# Check the grids without the cells, which reach the rails only once they are legalized.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -floorplanning -net $net} message]} {
    puts "Gate: grid of $net is broken: $message"
    incr faults
  }
}

if {$faults > 0} {
  utl::error FLW 950 "Placement gate found $faults faults"
}
puts "Gate: constraints, macros and supplies are sound"
