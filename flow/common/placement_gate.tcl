# Placement gate
set block [ord::get_db_block]
set faults 0

# Timing constraints
foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  puts "Gate: [lindex $error 0] [lrange $error 1 5]"
  incr faults
}
set floorplan_log [open $::env(LOG_DIR)/2_1_floorplan.log]
foreach line [split [read $floorplan_log] "\n"] {
  if { [regexp {WARNING STA-\d+\].* not found} $line] } {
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
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    puts "Gate: macro $name is not fixed"
    incr faults
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    puts "Gate: macro $name leaves the core"
    incr faults
  }
  lassign [$inst getLocation] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    puts "Gate: macro $name is off the manufacturing grid"
    incr faults
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      puts "Gate: macros $name and [$other getName] overlap"
      incr faults
    }
  }
  lappend macros $inst
}

# Supply pins and grids
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL" } {
      puts "Gate: supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      incr faults
    }
  }
}

# Check the grids without the cells, which reach the rails only once they are legalized.
foreach net {VDD VSS} {
  if { [catch { check_power_grid -floorplanning -net $net } message] } {
    puts "Gate: grid of $net is broken: $message"
    incr faults
  }
}

if { $faults > 0 } {
  utl::error FLW 930 "Placement gate found $faults faults"
}
puts "Gate: constraints, macros and supplies are sound"
