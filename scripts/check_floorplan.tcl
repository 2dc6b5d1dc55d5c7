# Lane floorplan and scan check

# Targets of the specification and the plan
set pitch 0.48
set row_height 3.78
set target_utilization 0.56
set largest_growth 0.137
set chain_limit 800
set chain_spread 0.10
set pin_layers {Metal2 Metal4}
set top_signal_layer Metal5
set grid_layers {Metal1 Metal5 TopMetal1}

set failures 0
proc report_check { name ok detail } {
  global failures
  if { $ok } {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc microns { value } {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc on_grid { value grid } {
  set steps [expr {$value / $grid}]
  return [expr {abs($steps - round($steps)) < 1e-4}]
}

# Load the database, and spoil it first when asked
if { ![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)] } {
  puts "FAIL database: no placed database to check"
  exit 1
}
puts "Checking $::env(CHECK_ODB)"
read_db $::env(CHECK_ODB)
source $::env(OBJECTS_DIR)/lane_floorplan.tcl
if { [info exists ::env(CHECK_SPOIL)] && $::env(CHECK_SPOIL) ne "" } {
  puts "Spoiling the copy in memory with $::env(CHECK_SPOIL)"
  source $::env(CHECK_SPOIL)
}
set block [ord::get_db_block]

# Legalize the copy, so that keep-outs are judged where the cells can stand after global placement
if { [catch { detailed_placement } message] } {
  report_check legalization 0 $message
}

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Outline
set width [microns [expr {[$die xMax] - [$die xMin]}]]
set height [microns [expr {[$die yMax] - [$die yMin]}]]
report_check outline_origin [expr {[$die xMin] == 0 && [$die yMin] == 0}] "die starts at ([microns [$die xMin]], [microns [$die yMin]])"
report_check outline_width [on_grid $width $pitch] [format "width %.2f um is %.2f pitches of %.2f um" $width [expr {$width / $pitch}] $pitch]
report_check outline_height [on_grid $height $row_height] [format "height %.2f um is %.2f rows of %.2f um" $height [expr {$height / $row_height}] $row_height]

# Cells and macros
set macros {}
set cell_area 0.0
set macro_area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if { [$master getType] eq "BLOCK" } {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif { ![string match {sg13g2_fill_*} [$master getName]] && ![string match {sg13g2_decap_*} [$master getName]] } {
    lappend cells $inst
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[microns [expr {[$core xMax] - [$core xMin]}]] * [microns [expr {[$core yMax] - [$core yMin]}]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set reachable [expr {(($largest_growth + 1) * $cell_area + $macro_area) / $core_area}]
report_check utilization_now [expr {$utilization <= $target_utilization}] \
  [format "cells %.0f um2 and macros %.0f um2 over core %.0f um2 is %.1f%%, target %.0f%%" \
    $cell_area $macro_area $core_area [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
report_check utilization_final [expr {$reachable >= $target_utilization}] \
  [format "with %.0f%% growth of the cells %.1f%%, so the core is not oversized" [expr {100 * $largest_growth}] [expr {100 * $reachable}]]
set setting [expr {[dict get $::lane_floorplan target_utilization] == $target_utilization}]
report_check utilization_setting $setting "floorplan sized for [dict get $::lane_floorplan target_utilization]"

# Macros on the south edge, inside the core, fixed, with their pins facing north
set core_bottom [microns [$core yMin]]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set status [$inst getPlacementStatus]
  report_check macro_fixed [expr {$status in {FIRM LOCKED COVER}}] "$name is $status"
  set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  report_check macro_south [expr {$inside && [$box yMin] == [$core yMin]}] \
    "$name spans ([microns [$box xMin]], [microns [$box yMin]]) to ([microns [$box xMax]], [microns [$box yMax]]), core bottom $core_bottom"
  set facing_north 0
  set facing_other 0
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    set pin [$iterm getBBox]
    if { [$box yMax] - [$pin yMax] <= $dbu } {
      incr facing_north
    } else {
      incr facing_other
    }
  }
  report_check macro_orientation [expr {$facing_other == 0 && $facing_north > 0}] \
    "$name ([$inst getOrient]) has $facing_north signal pins on its north edge and $facing_other elsewhere"
}

# Keep-outs: no cell within the halo of a macro, beside it or above it
lassign [dict get $::lane_floorplan row_halo] halo_x halo_y
report_check keepout_setting [expr {$halo_y >= $row_height}] "macro halo $halo_x um beside and $halo_y um above"
set intruders {}
foreach inst $macros {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - round($halo_x * $dbu)}]
  set x2 [expr {[$box xMax] + round($halo_x * $dbu)}]
  set y2 [expr {[$box yMax] + round($halo_y * $dbu)}]
  foreach cell $cells {
    set cbox [$cell getBBox]
    if { [$cbox xMax] > $x1 && [$cbox xMin] < $x2 && [$cbox yMin] < $y2 && [$cbox yMax] > [$box yMin] } {
      lappend intruders "[$cell getName] at [$inst getName]"
    }
  }
}
report_check keepouts [expr {[llength $intruders] == 0}] "[llength $intruders] cells in a macro halo [lrange $intruders 0 4]"

# Pins on the north edge, on Metal2 or Metal4, on the track pitch
set pins 0
set bad_pins {}
set taken {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  incr pins
  set bpins [$bterm getBPins]
  if { [llength $bpins] != 1 } {
    lappend bad_pins "[$bterm getName] has [llength $bpins] shapes"
    continue
  }
  set bpin [lindex $bpins 0]
  set shapes [$bpin getBoxes]
  if { [$bpin getPlacementStatus] ni {PLACED FIRM LOCKED COVER} || [llength $shapes] != 1 } {
    lappend bad_pins "[$bterm getName] is not placed"
    continue
  }
  set shape [lindex $shapes 0]
  set layer [[$shape getTechLayer] getName]
  set centre [microns [expr {([$shape xMin] + [$shape xMax]) / 2.0}]]
  if { [$shape yMax] != [$die yMax] } {
    lappend bad_pins "[$bterm getName] is off the north edge at y [microns [$shape yMax]]"
  } elseif { $layer ni $pin_layers } {
    lappend bad_pins "[$bterm getName] is on $layer"
  } elseif { ![on_grid $centre $pitch] } {
    lappend bad_pins "[$bterm getName] is off the pitch at x $centre"
  } elseif { [dict exists $taken $layer/$centre] } {
    lappend bad_pins "[$bterm getName] shares $layer at x $centre with [dict get $taken $layer/$centre]"
  } else {
    dict set taken $layer/$centre [$bterm getName]
  }
}
report_check pins [expr {$pins > 0 && [llength $bad_pins] == 0}] \
  "$pins signal pins, [llength $bad_pins] misplaced [lrange $bad_pins 0 4]"

# Routing layers
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
set max_layer [$tech findLayer $::env(MAX_ROUTING_LAYER)]
set min_layer [$tech findLayer $::env(MIN_ROUTING_LAYER)]
report_check routing_layers [expr {[$max_layer getRoutingLevel] <= $top_level && [$min_layer getRoutingLevel] >= 1}] \
  "signals routed on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), limit Metal1 to $top_signal_layer"
set high_wires 0
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  set wire [$net getWire]
  if { $wire eq "NULL" } {
    continue
  }
  foreach shape [$wire getShapes] {
    if { ![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level } {
      incr high_wires
    }
  }
}
report_check signal_wires [expr {$high_wires == 0}] "$high_wires signal wire shapes above $top_signal_layer"

# Power grid layers, and TopMetal1 straps symmetric about the centre line
set centre_line [expr {([$die xMin] + [$die xMax]) / 2}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    report_check grid_$net_name 0 "no $net_name net"
    continue
  }
  set layers {}
  set straps {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if { [$shape isVia] } {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      dict set layers $layer 1
      if { $layer eq "TopMetal1" } {
        lappend straps [expr {[$shape xMin] + [$shape xMax]}]
      }
    }
  }
  set stray {}
  foreach layer [dict keys $layers] {
    if { $layer ni $grid_layers } {
      lappend stray $layer
    }
  }
  report_check grid_layers_$net_name [expr {[llength $stray] == 0}] "$net_name on [lsort [dict keys $layers]]"
  set mirrored [lsort -integer [lmap twice $straps { expr {4 * $centre_line - $twice} }]]
  report_check grid_symmetry_$net_name [expr {[llength $straps] > 0 && [lsort -integer $straps] eq $mirrored}] \
    "[llength $straps] TopMetal1 straps"
}

# Scan: walk forward through buffers from a net to the input pins that it reaches
proc buffered_loads { net } {
  set loads {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [string match {sg13g2_buf_*} [[$inst getMaster] getName]] } {
        lappend nets [[$inst findITerm X] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

proc reaches_port { net port } {
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] eq $port } {
        return 1
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isOutputSignal] && [string match {sg13g2_buf_*} [[$inst getMaster] getName]] } {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return 0
}

proc port_loads { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm eq "NULL" } {
    return {}
  }
  return [buffered_loads [$bterm getNet]]
}

proc ports_like { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Phase combiners are the cells that the shift clocks reach
array set phase_of_cell {}
foreach port [ports_like {scan_clk*}] {
  regexp {\[(\d+)\]} $port -> phase
  foreach iterm [port_loads $port] {
    set phase_of_cell([[$iterm getInst] getName]) $phase
  }
}
report_check scan_clocks [expr {[array size phase_of_cell] > 0}] "[array size phase_of_cell] phase combiners"

proc flop_phase { inst } {
  global phase_of_cell
  set net [[$inst findITerm CLK] getNet]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $net eq "NULL" } {
      return -1
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return -1
    }
    set cell [$driver getInst]
    if { [info exists phase_of_cell([$cell getName])] } {
      return $phase_of_cell([$cell getName])
    }
    set master [$cell getMaster]
    if { [$master findMTerm GCLK] ne "NULL" } {
      set net [[$cell findITerm CLK] getNet]
    } elseif { [$master findMTerm A] ne "NULL" && [$master findMTerm B] eq "NULL" } {
      set net [[$cell findITerm A] getNet]
    } else {
      return -1
    }
  }
  return -1
}

# Every flop is a scan flop, and every clock gate opens on scan_en
set scan_en_loads [dict create]
foreach iterm [port_loads scan_en] {
  dict set scan_en_loads $iterm 1
}
set plain 0
set scan_flops {}
set closed_gates 0
foreach inst $cells {
  set master [$inst getMaster]
  if { [$master findMTerm SCD] ne "NULL" } {
    lappend scan_flops [$inst getName]
  } elseif { [string match {sg13g2_df*} [$master getName]] } {
    incr plain
  } elseif { [$master findMTerm GCLK] ne "NULL" && [$master findMTerm SCE] ne "NULL" } {
    if { ![dict exists $scan_en_loads [$inst findITerm SCE]] } {
      incr closed_gates
    }
  }
}
report_check scan_flops [expr {$plain == 0 && [llength $scan_flops] > 0}] "[llength $scan_flops] scan flops, $plain plain flops"
report_check scan_gates [expr {$closed_gates == 0}] "$closed_gates clock gates whose test pin is not on scan_en"

# Chains, from each scan input to its scan output
set scan_in_ports [ports_like {scan_in*}]
set scan_out_ports [ports_like {scan_out*}]
report_check chain_count [expr {[llength $scan_in_ports] > 0 && [llength $scan_in_ports] == [llength $scan_out_ports]}] \
  "[llength $scan_in_ports] scan inputs and [llength $scan_out_ports] scan outputs"
set scan_mode_loads [dict create]
foreach iterm [port_loads scan_mode] {
  dict set scan_mode_loads $iterm 1
}
set visited [dict create]
set lengths {}
set chain 0
foreach port $scan_in_ports {
  set length 0
  set phases {}
  set problem ""
  set loads [port_loads $port]
  set last ""
  while { 1 } {
    set next {}
    set ends {}
    foreach iterm $loads {
      if { [[$iterm getMTerm] getName] eq "SCD" } {
        lappend next $iterm
      } elseif { [string match {sg13g2_and2_*} [[[$iterm getInst] getMaster] getName]] } {
        lappend ends $iterm
      }
    }
    if { [llength $next] == 0 } {
      break
    }
    if { [llength $next] > 1 } {
      set problem "branches into [llength $next] scan inputs"
      break
    }
    set flop [[lindex $next 0] getInst]
    set name [$flop getName]
    if { [dict exists $visited $name] } {
      set problem "meets $name twice"
      break
    }
    dict set visited $name $chain
    if { ![dict exists $scan_en_loads [$flop findITerm SCE]] } {
      set problem "$name has its scan enable off scan_en"
      break
    }
    lappend phases [flop_phase $flop]
    incr length
    set last $flop
    set q [[$flop findITerm Q] getNet]
    set loads [expr {$q eq "NULL" ? {} : [buffered_loads $q]}]
  }

  # The chain ends in an AND with scan_mode that drives its scan output
  set out_port [lindex $scan_out_ports $chain]
  if { $problem eq "" && $last ne "" } {
    set ended 0
    foreach iterm $ends {
      set gate [$iterm getInst]
      set other [$gate findITerm [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]]
      if { [dict exists $scan_mode_loads $other] && [reaches_port [[$gate findITerm X] getNet] $out_port] } {
        set ended 1
      }
    }
    if { !$ended } {
      set problem "does not end in an AND of [$last getName] and scan_mode at $out_port"
    } elseif { [string match $::env(SCAN_SYNC_FIRST_STAGE) [$last getName]] } {
      set problem "ends on the synchronizer stage [$last getName]"
    }
  }
  set ordered [expr {[lsort -integer -decreasing $phases] eq $phases && [lsearch -exact $phases -1] < 0}]
  if { $problem eq "" && !$ordered } {
    set problem "visits its phases out of order"
  }
  set counts {}
  foreach phase {4 3 2 1 0} {
    lappend counts [llength [lsearch -all -exact $phases $phase]]
  }
  report_check chain_$chain [expr {$problem eq "" && $length > 0 && $length <= $chain_limit}] \
    "$port to $out_port, $length flops (phases 4 to 0: $counts) $problem"
  lappend lengths $length
  incr chain
}
if { [llength $lengths] > 0 } {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  report_check chain_balance [expr {$shortest > 0 && $longest <= (1 + $chain_spread) * $shortest}] \
    "chains of $shortest to $longest flops, limit $chain_limit and [expr {round(100 * $chain_spread)}]%"
}
report_check chain_coverage [expr {[dict size $visited] == [llength $scan_flops] && [llength $scan_flops] > 0}] \
  "[dict size $visited] of [llength $scan_flops] scan flops on a chain"

if { $failures > 0 } {
  puts "CHECK FAIL: $failures failed"
  exit 1
}
puts "CHECK PASS"
