# Static IR drop in scan shift or functional mode

set check $::env(SHIFT_CHECK)
set out [file normalize $::env(SHIFT_OUT)]
set limit_pct $::env(SHIFT_LIMIT_PCT)
set estimate [expr {[info exists ::env(SHIFT_ESTIMATE)] && $::env(SHIFT_ESTIMATE) eq "1"}]
# SHIFT_MODE=func runs the functional case on the sign-off command's workload annotation, with the same solver.
set mode [expr {[info exists ::env(SHIFT_MODE)] ? $::env(SHIFT_MODE) : "shift"}]
if {$mode ni {shift func}} {
  puts "FAIL $check: unknown mode '$mode'"
  exit 1
}
file mkdir $out
file delete -force $out/power.txt

set start [clock seconds]
proc say {message} {
  set elapsed [expr {[clock seconds] - $::start}]
  puts [format "%s IR %d:%02d: %s" [dict get {shift Shift func Functional} $::mode] [expr {$elapsed / 60}] \
    [expr {$elapsed % 60}] $message]
}

proc stop {message} {
  puts "FAIL $::check: $message"
  exit 1
}

# Return the text of a file
proc slurp {path} {
  set stream [open $path]
  set text [read $stream]
  close $stream
  return $text
}

# Return the supply shapes of a net as {layer {x1 y1 x2 y2}}: wires, and pins when asked
proc net_shapes {net with_pins} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend shapes [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
  }
  if {$with_pins} {
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend shapes [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
        }
      }
    }
  }
  return $shapes
}

proc inside {x y box} {
  lassign $box x1 y1 x2 y2
  return [expr {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2}]
}

if {[catch {

# Check the inputs before the long steps
# A missing activity file fails the check. Only an explicit estimate run goes without one, and it never passes.
foreach key {SHIFT_ODB SHIFT_SDC SHIFT_TECH_LEF SHIFT_RCX} {
  if {![file exists $::env($key)]} {
    stop "$key: no file $::env($key)"
  }
}
if {!$estimate} {
  set activity $::env(SHIFT_ACTIVITY)
  if {$activity eq "" || ![file exists $activity]} {
    stop "no $mode activity file '$activity', expected [join $::env(SHIFT_ACTIVITY_NAMES) { or }]"
  }
  if {[file mtime $activity] < [file mtime $::env(SHIFT_ODB)]} {
    stop "the activity $activity is older than the database, so it may not fit the netlist; run the simulation again"
  }
  say "activity from $activity"
} else {
  say "ESTIMATE with 0.5 toggles per shift cycle on every flop output, not the simulation's activity"
}

# Read the typical corner
set libraries $::env(SHIFT_LIBS)
foreach library $libraries {
  if {![file exists $library]} {
    stop "no Liberty file $library"
  }
  read_liberty $library
}
regexp {nom_voltage\s*:\s*"?([\d.]+)} [slurp [lindex $libraries 0]] -> supply_volts
say "typical corner at $supply_volts V, limit $limit_pct% ([format %.2f [expr {10 * $supply_volts * $limit_pct}]] mV)"

say "reading $::env(SHIFT_ODB)"
read_db $::env(SHIFT_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
if {[info exists ::env(SHIFT_SPOIL)] && $::env(SHIFT_SPOIL) ne ""} {
  say "spoiling the copy in memory with $::env(SHIFT_SPOIL)"
  source $::env(SHIFT_SPOIL)
}

# Take every layer's resistance from the kit's technology LEF
# Sign-off does the same, whatever set_layer_rc left in the database.
set resistance {}
set layer ""
foreach line [split [slurp $::env(SHIFT_TECH_LEF)] \n] {
  if {[regexp {^\s*LAYER\s+(\w+)\s*$} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*END\s+(\w+)} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(?:RPERSQ\s+)?([\d.eE+-]+)} $line -> ohms]} {
    dict set resistance $layer $ohms
  }
}
set cuts {}
dict for {layer ohms} $resistance {
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer ne "NULL" && [$tech_layer getType] eq "CUT"} {
    $tech_layer setResistance $ohms
    lappend cuts $layer
  }
}
say "cut resistances of [join $cuts {, }] from the technology LEF"

# Extract parasitics with the kit's rules at the nominal corner
say "extracting parasitics"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(SHIFT_RCX)
write_spef $out/typical.spef
read_spef $out/typical.spef

# Apply shift mode
# The activity is read after the constraints, since the VCD reader needs the clocks.
say "reading $::env(SHIFT_SDC)"
source $::env(SHIFT_SDC)
if {$estimate} {
  set_power_activity -input -activity 0.5
  set_power_activity -pins [get_pins -of_objects [all_registers -edge_triggered -cells] -filter "direction == output"] \
    -activity 0.5
}

# Read the simulation's activity
# The scope is the instance path of the design in the file, found as the scope whose nets and instances best
# match the design's, unless SHIFT_SCOPE names it.
set design_names [dict create]
foreach net [$block getNets] {
  dict set design_names [string map {\\ {}} [$net getName]] 1
}
foreach inst [$block getInsts] {
  dict set design_names [string map {\\ {}} [$inst getName]] 1
}
proc best_scope {path design_names} {
  set stream [open $path]
  set scores [dict create]
  set scope {}
  if {[string match *.vcd $path]} {
    while {[gets $stream line] >= 0} {
      if {[regexp {^\s*\$scope\s+\S+\s+(\S+)} $line -> name]} {
        if {[dict exists $design_names [string map {\\ {}} $name]]} {
          dict incr scores [join $scope /]
        }
        lappend scope $name
      } elseif {[regexp {^\s*\$upscope} $line]} {
        set scope [lrange $scope 0 end-1]
      } elseif {[regexp {^\s*\$var\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> name]} {
        if {[dict exists $design_names [string map {\\ {}} $name]]} {
          dict incr scores [join $scope /]
        }
      } elseif {[regexp {^\s*\$enddefinitions} $line]} {
        break
      }
    }
  } else {
    set depth 0
    set opened {}
    while {[gets $stream line] >= 0} {
      if {[regexp {^\s*\(INSTANCE\s+(\S+)} $line -> name]} {
        set name [string trim $name \"]
        if {[llength $scope] > 0 && [dict exists $design_names [string map {\\ {}} $name]]} {
          dict incr scores [join $scope /]
        }
        lappend scope $name
        lappend opened $depth
      } elseif {[regexp {^\s*\(([^\s()]+)\s*$} $line -> name] && [lindex $scope end] ne ""} {
        if {[dict exists $design_names [string map {\\ {}} $name]]} {
          dict incr scores [join $scope /]
        }
      }
      incr depth [expr {[regexp -all {\(} $line] - [regexp -all {\)} $line]}]
      while {[llength $opened] > 0 && $depth <= [lindex $opened end]} {
        set scope [lrange $scope 0 end-1]
        set opened [lrange $opened 0 end-1]
      }
    }
  }
  close $stream
  set best ""
  set most 0
  dict for {name count} $scores {
    if {$count > $most} {
      set best $name
      set most $count
    }
  }
  return [list $best $most]
}

if {!$estimate && [string match *.tcl $activity]} {
  # The sign-off command's annotation names pins from the design's own top, so it needs no scope.
  say "sourcing the annotation $activity"
  namespace eval ::so {}
  source $activity
} elseif {!$estimate} {
  if {[info exists ::env(SHIFT_SCOPE)] && $::env(SHIFT_SCOPE) ne ""} {
    set scope $::env(SHIFT_SCOPE)
  } else {
    lassign [best_scope $activity $design_names] scope matches
    if {$scope eq ""} {
      stop "no scope of $activity names a net of [$block getName]"
    }
    say "scope $scope, where $matches nets and instances of the design are named"
  }
  if {[string match *.vcd $activity]} {
    read_vcd -scope $scope $activity
  } else {
    read_saif -scope $scope $activity
  }
}

if {!$estimate && $mode eq "func"} {
  # Functional clocks, as sign-off runs them
  # Clock gates hold many registers still, so a clock's rate is read at its fastest register. The clock with
  # the most registers must run at its period within 1%, and no clock may run faster than its period.
  set most 0
  foreach clock [all_clocks] {
    set registers [llength [all_registers -clock $clock -edge_triggered -cells]]
    if {$registers > $most} {
      set most $registers
      set main_clock [get_name $clock]
    }
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set sdc_period [get_property $clock period]
    set rates {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered -cells] -filter "is_clock"] {
      lassign [get_property $pin activity] density duty origin
      if {$origin in {user vcd saif}} {
        lappend rates [expr {$density * 1e-9}]
      }
    }
    if {[llength $rates] == 0} {
      stop "the simulation gives no activity at the registers of $name"
    }
    set rate [tcl::mathfunc::max {*}$rates]
    set period [expr {$rate > 0 ? 2.0 / $rate : 0}]
    say [format "%s runs at %.3f ns at the fastest of its %d registers in the simulation, period %.3f ns" \
      $name $period [llength $rates] $sdc_period]
    if {$period < 0.99 * $sdc_period || ($name eq $main_clock && $period > 1.01 * $sdc_period)} {
      stop "the simulation runs $name at [format %.3f $period] ns against its period of $sdc_period ns"
    }
  }
}

if {!$estimate && $mode eq "shift"} {
  # The clocks of shift mode: five phases at 40 ns, clk and hk_clk stopped
  # The constraints set the activity of each phase up to its combining gate, so a phase's rate in the simulation
  # is read at the clock pins of its registers.
  set phase_period 40.0
  foreach clock [lsort [lmap object [all_clocks] { get_name $object }]] {
    set rates {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered -cells] -filter "is_clock"] {
      lassign [get_property $pin activity] density duty origin
      if {$origin in {user vcd saif}} {
        lappend rates [expr {$density * 1e-9}]
      }
    }
    if {[llength $rates] == 0} {
      stop "the simulation gives no activity at the registers of $clock"
    }
    set rate [lindex [lsort -real $rates] [expr {[llength $rates] / 2}]]
    set period [expr {$rate > 0 ? 2.0 / $rate : 0}]
    say [format "%s runs at %.3f ns at its %d registers in the simulation, shift period %.1f ns" \
      $clock $period [llength $rates] $phase_period]
    if {abs($period - $phase_period) > 0.01 * $phase_period} {
      stop "the simulation runs $clock at [format %.3f $period] ns, not within 1% of $phase_period ns"
    }
  }
  foreach port [get_ports -quiet {clk hk_clk}] {
    lassign [get_property $port activity] density duty origin
    set rate [expr {$density * 1e-9}]
    say [format "%s toggles %.4g times a ns in the simulation (%s)" [get_full_name $port] $rate $origin]
    if {$origin in {user vcd saif} && $rate > 0.01 * 2.0 / $phase_period} {
      stop "the simulation toggles [get_full_name $port], so it is not in shift mode"
    }
  }
}

# Count the pins that the simulation annotated, leaving out those that shift mode holds or clocks
# Antenna diodes are left out too: they switch nothing, and their net's activity is counted at its driver.
set antenna_cells [dict create]
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] eq "CORE_ANTENNACELL"} {
      dict set antenna_cells [$master getName] 1
    }
  }
}
set annotated 0
set counted 0
set origins [dict create]
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL" || [dict exists $antenna_cells [get_property $inst ref_name]]} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    set origin [lindex [get_property $pin activity] 2]
    dict incr origins $origin
    if {$origin in {clock constant}} continue
    incr counted
    if {$origin in {user vcd saif}} {
      incr annotated
    }
  }
}
set annotated_pct [expr {$counted ? 100.0 * $annotated / $counted : 0}]
say [format "activity of %d pins by origin: %s" [tcl::mathop::+ {*}[dict values $origins]] $origins]
say [format "%.1f%% of the %d pins outside antenna diodes, the clock network and constants annotated" \
  $annotated_pct $counted]
if {!$estimate && $annotated_pct < 95.0} {
  stop [format "the simulation gives the activity of %.1f%% of the pins, less than 95%%" $annotated_pct]
}

# Power of each instance
set watts [dict create]
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list $name [get_property $inst ref_name] {*}$power] \t]
  dict set watts $name [lindex $power 3]
  set total [expr {$total + [lindex $power 3]}]
}
close $table
say [format "%.3f mW in the cells and memories of %s" [expr {1e3 * $total}] [$block getName]]

# Give each hardened partition the power of its own shift analysis
if {[info exists ::env(SHIFT_PARTITION_POWER)] && $::env(SHIFT_PARTITION_POWER) ne ""} {
  foreach {master path} $::env(SHIFT_PARTITION_POWER) {
    if {![file exists $path]} {
      stop "no $mode power of $master; run its own $mode analysis first ($path)"
    }
    set record [slurp $path]
    regexp -line {^power_mw (\S+)$} $record -> partition_mw
    regexp -line {^estimate (\d)$} $record -> partition_estimate
    if {$partition_estimate && !$estimate} {
      stop "the power of $master in $path is an estimate, not from the simulation"
    }
    if {![regexp -line {^mode (\S+)$} $record -> partition_mode]} {
      set partition_mode shift
    }
    if {$partition_mode ne $mode} {
      stop "the power of $master in $path is from its $partition_mode analysis, not $mode"
    }
    set copies 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] ne $master} continue
      set name [string map {\\ {}} [$inst getName]]
      dict set watts $name [expr {[dict get $watts $name] + $partition_mw / 1e3}]
      set total [expr {$total + $partition_mw / 1e3}]
      incr copies
    }
    if {$copies == 0} {
      stop "the layout holds no $master"
    }
    say [format "each of %d copies of %s draws the %.3f mW of its own %s analysis, at its supply pins" \
      $copies $master $partition_mw $mode]
  }
}
say [format "%.3f mW in all" [expr {1e3 * $total}]]
set record [open $out/power.txt w]
puts $record "power_mw [expr {1e3 * $total}]"
puts $record "estimate $estimate"
puts $record "mode $mode"
puts $record "database $::env(SHIFT_ODB)"
puts $record "activity [expr {$estimate ? {} : $activity}]"
close $record

# Set up the solver as sign-off does
# Every instance is given the power found above, at the nominal supply. The solver adds the timer's own power of
# each instance to the power given to it, so the timer's activity is zeroed first. Only the leakage, a few
# microwatts, then counts twice.
set_power_activity -input -density 0 -duty 0.5
set_power_activity -pins [get_pins -hierarchical *] -density 0 -duty 0.5
dict for {layer ohms} $resistance {
  set tech_layer [$tech findLayer $layer]
  if {$tech_layer ne "NULL"} {
    $tech_layer setResistance $ohms
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage $supply_volts
  } elseif {[$net getSigType] eq "GROUND"} {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0
  }
}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[dict exists $watts $name]} {
    psm::set_inst_power $inst [sta::cmd_scene] [dict get $watts $name]
  }
}

# Supply taps of the top, as sign-off reads them from its configuration
set taps [dict create]
if {[info exists ::env(SHIFT_TAPS)] && $::env(SHIFT_TAPS) ne ""} {
  set text [slurp $::env(SHIFT_TAPS)]
  foreach {place net} [regexp -all -inline -indices {sources\.(\w+)\s*=} $text] {
    set first [expr {[lindex $place 1] + 1}]
    set points [string range $text $first [expr {[string first "\]\]" $text $first] + 1}]]
    set net [string range $text {*}$net]
    dict set taps $net [string map {\[ \{ \] \} , { } \" {}} [string range [string trim $points] 1 end-1]]
  }
  if {[dict size $taps] == 0} {
    stop "no power sources in $::env(SHIFT_TAPS)"
  }
}

# Solve each supply net
set results {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    stop "no net $net_name"
  }
  if {[catch {check_power_grid -net $net_name} message]} {
    stop "$net_name is not in one piece: $message"
  }

  # Sources: the taps, each a square as wide as the wire under it, or else the pins on their highest layer
  set wires [net_shapes $net 1]
  set sources {}
  if {[dict exists $taps $net_name]} {
    foreach tap [dict get $taps $net_name] {
      lassign $tap layer x y
      set x [expr {round($x * [$block getDbUnitsPerMicron])}]
      set y [expr {round($y * [$block getDbUnitsPerMicron])}]
      set under {}
      foreach wire $wires {
        if {[lindex $wire 0] eq $layer && [inside $x $y [lindex $wire 1]]} {
          set under [lindex $wire 1]
          break
        }
      }
      if {$under eq ""} {
        stop "the tap $tap lies on no wire of $net_name"
      }
      lassign $under left low right high
      set width [expr {min($right - $left, $high - $low)}]
      set x [expr {min(max($x - $width / 2, $left), $right - $width)}]
      set y [expr {min(max($y - $width / 2, $low), $high - $width)}]
      lappend sources [list $layer [list $x $y [expr {$x + $width}] [expr {$y + $width}]]]
    }
    set source_words "[llength $sources] taps of the configuration"
  } else {
    set top_level 0
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set top_level [expr {max($top_level, [[$box getTechLayer] getRoutingLevel])}]
        }
      }
    }
    if {$top_level == 0} {
      stop "$net_name has no pins and no taps"
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getRoutingLevel] == $top_level} {
            lappend sources [list [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
          }
        }
      }
    }
    set source_words "[llength $sources] pin shapes on [lindex $sources 0 0]"
  }

  # Turn the pins into wires, so that only the sources feed the net
  set swire [odb::dbSWire_create $net ROUTED]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $bpin
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq ""} {
    set bterm [odb::dbBTerm_create $net shift_ir_source]
  }

  # Solve, and move a source that covers no node of the solver along its wire onto the nearest one
  set wires [net_shapes $net 0]
  set stem $out/$net_name
  for {set round 0} {$round < 4} {incr round} {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach source $sources {
      odb::dbBox_create $bpin [$tech findLayer [lindex $source 0]] {*}[lindex $source 1]
    }
    $bpin setPlacementStatus FIRM
    say "solving $net_name fed at its $source_words"
    tee -variable solver_log [list analyze_power_grid -net $net_name -voltage_file $stem.voltage.csv \
      -enable_em -em_outfile $stem.current.csv]
    set layers [lsort -unique [lmap source $sources { lindex $source 0 }]]
    set nodes [dict create]
    set stream [open $stem.current.csv]
    gets $stream
    while {[gets $stream line] >= 0} {
      foreach {layer x y} [lrange [split $line ,] 0 5] {
        if {$layer in $layers} {
          dict set nodes [list $layer [expr {round($x * [$block getDbUnitsPerMicron])}] \
            [expr {round($y * [$block getDbUnitsPerMicron])}]] 1
        }
      }
    }
    close $stream
    set moved {}
    foreach source $sources {
      lassign $source layer box
      lassign $box x1 y1 x2 y2
      set touching {}
      foreach wire $wires {
        lassign $wire wire_layer wire_box
        lassign $wire_box w1 v1 w2 v2
        if {$wire_layer eq $layer && $w1 < $x2 && $x1 < $w2 && $v1 < $y2 && $y1 < $v2} {
          lappend touching $wire_box
        }
      }
      set covered 0
      set nearest {}
      foreach node [dict keys $nodes] {
        lassign $node node_layer x y
        if {$node_layer ne $layer} continue
        if {[inside $x $y $box]} {
          set covered 1
          break
        }
        foreach wire_box $touching {
          if {[inside $x $y $wire_box]} {
            set distance [expr {hypot(max($x1 - $x, $x - $x2, 0), max($y1 - $y, $y - $y2, 0))}]
            if {$nearest eq "" || $distance < [lindex $nearest 0]} {
              set nearest [list $distance $x $y]
            }
            break
          }
        }
      }
      if {!$covered && $nearest ne ""} {
        lassign $nearest distance x y
        set box [list [expr {min($x1, $x - 1)}] [expr {min($y1, $y - 1)}] [expr {max($x2, $x + 1)}] [expr {max($y2, $y + 1)}]]
      }
      lappend moved [list $layer $box]
    }
    if {$moved eq $sources} break
    set sources $moved
  }
  if {[regexp {PSM-007[123]\]} $solver_log]} {
    stop "the solver found no node under the sources of $net_name"
  }

  # Worst drop at a cell or memory with signal pins
  set loads [dict create]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set signals 0
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signals 1
        break
      }
    }
    if {$signals} {
      dict set loads [string map {\\ {}} [$inst getName]] 1
    }
  }
  set reference [expr {[$net getSigType] eq "POWER" ? $supply_volts : 0.0}]
  set worst {0 {} 0 0}
  set seen [dict create]
  set stream [open $stem.voltage.csv]
  gets $stream
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    set name [string map {\\ {}} [lindex $fields 0]]
    if {![dict exists $loads $name]} continue
    dict set seen $name 1
    set drop [expr {abs([lindex $fields 5] - $reference)}]
    if {$drop > [lindex $worst 0]} {
      set worst [list $drop $name [lindex $fields 3] [lindex $fields 4]]
    }
  }
  close $stream
  if {[dict size $seen] < [dict size $loads]} {
    stop "the solver gave no voltage for [expr {[dict size $loads] - [dict size $seen]}] of the [dict size $loads] cells on $net_name"
  }
  lassign $worst drop name x y
  set drop_pct [expr {100 * $drop / $supply_volts}]
  say [format "%s drop %.4f%% (%.3f mV) at %s (%s, %s), limit %s%%" \
    $net_name $drop_pct [expr {1e3 * $drop}] $name $x $y $limit_pct]
  lappend results $net_name $drop_pct $drop
}

} message]} {
  stop "cannot run: $message"
}

# Verdict on both rails
set failed {}
set figures {}
foreach {net_name drop_pct drop} $results {
  lappend figures [format "%s %.4f%% (%.3f mV)" $net_name $drop_pct [expr {1e3 * $drop}]]
  if {$drop_pct > $limit_pct} {
    lappend failed $net_name
  }
}
set summary [format "%s at %.3f mW, limit %s%%" [join $figures {, }] [expr {1e3 * $total}] $limit_pct]
if {[llength $failed] > 0} {
  stop "$summary; over the limit on [join $failed {, }]"
}
if {$estimate} {
  stop "$summary, but from the estimated activity, not the scan simulation's"
}
puts "PASS $check: $summary"
