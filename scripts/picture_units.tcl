# Unit of every top cell for the unit picture

proc fail {message} {
  puts "Picture: error: $message"
  exit 1
}

# Check the inputs
foreach variable {PICTURE_ODB PICTURE_NETLIST PICTURE_DEF PICTURE_CELLS} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    fail "$variable is not set"
  }
}
foreach file [list $::env(PICTURE_ODB) $::env(PICTURE_NETLIST)] {
  if {![file exists $file]} {
    fail "no file $file"
  }
}

# Read the routed database and write its DEF beside the pictures, leaving the database as it is
puts "Picture: reading $::env(PICTURE_ODB)"
read_db $::env(PICTURE_ODB)
puts "Picture: writing $::env(PICTURE_DEF)"
write_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Unit instances of the top
# The clock combiners and reset synchronizers are wrappers outside every unit, so their cells form one class.
set units {u_host_if u_extent_queue u_stream_in u_conflict u_request_xbar u_return_xbar u_scatter_merge
  u_row_reduce u_result_queue u_reg_if}
set wrappers {g_phase u_hk_clock u_reset_sync u_reset_retime u_hk_reset_sync u_hk_core_reset}

# Class of a hierarchical instance or net name, or nothing when its first level is no unit
proc path_class {name} {
  set parts [split $name .]
  if {[llength $parts] < 2} {
    return ""
  }
  regsub {\\\[[0-9]+\\\]$} [lindex $parts 0] {} head
  if {$head in $::units} {
    return $head
  }
  if {$head in $::wrappers} {
    return clock_and_reset
  }
  return ""
}

# Sort the instances
# A cell is clock tree when one of its outputs is a clock net, or when it only loads a clock net (the tree
# builder's dummy loads). Buffers and delay cells pass their unit through, whatever stage inserted them.
set cells {}
set blocks {}
set fillers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    set kind($inst) block
    lappend blocks $inst
    if {$master_name eq "iona_lane"} {
      set unit($inst) [$inst getName]
    } else {
      set unit($inst) [path_class [$inst getName]]
      if {$unit($inst) eq ""} {
        fail "macro [$inst getName] lies in no unit"
      }
    }
    continue
  }
  if {$type eq "CORE_SPACER"} {
    incr fillers
    continue
  }
  if {$type ni {CORE CORE_ANTENNACELL}} {
    fail "instance [$inst getName] has the unexpected type $type"
  }
  lappend cells $inst
  set clock_output 0
  set connected_output 0
  set clock_input 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$iterm isOutputSignal]} {
      set connected_output 1
      if {[$net getSigType] eq "CLOCK"} {
        set clock_output 1
      }
    } elseif {[$iterm isInputSignal] && [$net getSigType] eq "CLOCK"} {
      set clock_input 1
    }
  }
  if {$type eq "CORE_ANTENNACELL"} {
    set kind($inst) antenna
  } elseif {$clock_output || ($clock_input && !$connected_output)} {
    set kind($inst) clock
  } elseif {[string match sg13g2_tie* $master_name]} {
    set kind($inst) tie
  } elseif {[string match sg13g2_buf_* $master_name] || [string match sg13g2_dlygate* $master_name]} {
    set kind($inst) buffer
  } else {
    set kind($inst) logic
  }
}
puts "Picture: [llength $cells] standard cells to attribute, $fillers fillers left out"

# Attribute cells by their instance path
foreach inst $cells {
  set class [path_class [$inst getName]]
  if {$class ne ""} {
    set unit($inst) $class
    set rule($inst) name
  }
}

# Read the synthesized netlist, the source of the flops and the signals of the top module
puts "Picture: reading $::env(PICTURE_NETLIST)"
set handle [open $::env(PICTURE_NETLIST)]
set netlist [read $handle]
close $handle
set module_of {}
set pattern {\(\* src = "[^"]*?([A-Za-z0-9_]+)\.sv:[^"]*" \*\)\s+\w+\s+(\S+)\s+\(}
foreach {- module name} [regexp -all -inline $pattern $netlist] {
  if {[string index $name 0] eq "\\"} {
    set name [string range $name 1 end]
  }
  set name [string map {[ \\[ ] \\]} $name]
  dict set module_of $name $module
}
set top_signals {}
foreach {- name} [regexp -all -inline -line {^\s*wire (?:\[[0-9]+:[0-9]+\] )?(\S+)\s*;} $netlist] {
  if {[string index $name 0] eq "\\"} {
    set name [string range $name 1 end]
  }
  regsub {\[[0-9]+\]$} $name {} name
  if {[string first . $name] < 0 && ![regexp {^_[0-9]+_$} $name]} {
    dict set top_signals $name 1
  }
}
unset netlist

# Map each RTL module to its unit through the flops that kept their path
# Synthesis names a flop after the top-level net that it drives when the register is a unit output, so the
# path is lost. The source line of the flop in the synthesized netlist still names the module.
set module_units {}
dict for {name module} $module_of {
  set class [path_class $name]
  if {$class ne ""} {
    dict lappend module_units $module $class
  }
}
set module_unit {}
dict for {module classes} $module_units {
  set classes [lsort -unique $classes]
  if {[llength $classes] == 1} {
    dict set module_unit $module [lindex $classes 0]
  } else {
    puts "Picture: module $module lies in [join $classes {, }], so its source names no unit"
  }
}

# Attribute the other flops by their source module
foreach inst $cells {
  if {[info exists unit($inst)] || $kind($inst) ne "logic"} continue
  set name [$inst getName]
  if {[dict exists $module_of $name] && [dict exists $module_unit [dict get $module_of $name]]} {
    set unit($inst) [dict get $module_unit [dict get $module_of $name]]
    set rule($inst) source
  }
}

# Check that every register has its unit, which fails when the netlist is not the database's own
set lost {}
foreach inst $cells {
  if {$kind($inst) eq "logic" && [[$inst getMaster] isSequential] && ![info exists unit($inst)]} {
    lappend lost [$inst getName]
  }
}
if {[llength $lost] > 0} {
  fail "[llength $lost] flops have neither a unit path nor a unit source, first [lrange $lost 0 4]"
}

# Attribute logic by the unit path of the net that it drives
foreach inst $cells {
  if {[info exists unit($inst)] || $kind($inst) ne "logic"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
    set class [path_class [$net getName]]
    if {$class ne ""} {
      set unit($inst) $class
      set rule($inst) "net name"
      break
    }
  }
}

# Majority of a vote dictionary, ties going to the unit listed first
proc majority {votes} {
  set best ""
  set most 0
  foreach class [concat $::units clock_and_reset [lsort [dict keys $votes]]] {
    if {[dict exists $votes $class] && [dict get $votes $class] > $most} {
      set best $class
      set most [dict get $votes $class]
    }
  }
  return $best
}

# Registers served by a clock net, per class, through gates, combiners and buffers
proc served {net} {
  if {[info exists ::served_memo($net)]} {
    return $::served_memo($net)
  }
  set counts {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[info exists ::kind($inst)] && $::kind($inst) eq "clock"} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          dict for {class count} [served [$output getNet]] {
            dict incr counts $class $count
          }
        }
      }
    } elseif {[[$inst getMaster] isSequential] && [info exists ::unit($inst)]} {
      dict incr counts $::unit($inst)
    }
  }
  set ::served_memo($net) $counts
  return $counts
}

# Registers on the branch that a clock cell hangs on, for dummy loads and for buffers left without loads
proc branch {inst} {
  while {1} {
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set net [$iterm getNet]
        break
      }
    }
    if {$net eq ""} {
      return {}
    }
    set counts [served $net]
    set source [$net getFirstOutput]
    if {[dict size $counts] > 0 || $source eq "NULL"} {
      return $counts
    }
    set inst [$source getInst]
    if {$::kind($inst) ne "clock"} {
      return {}
    }
  }
}

# Attribute the clock tree by the registers that each cell serves
foreach inst $cells {
  if {[info exists unit($inst)] || $kind($inst) ne "clock"} continue
  set votes {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict for {class count} [served [$iterm getNet]] {
        dict incr votes $class $count
      }
    }
  }
  if {[dict size $votes] == 0} {
    set votes [branch $inst]
  }
  if {[dict size $votes] > 0} {
    set unit($inst) [majority $votes]
    set rule($inst) clock
  }
}

# Join the nets on both sides of every buffer into one logical net
proc root {net} {
  set top $net
  while {[info exists ::parent($top)]} {
    set top $::parent($top)
  }
  if {$top ne $net} {
    set ::parent($net) $top
  }
  return $top
}
foreach inst $cells {
  if {$kind($inst) ne "buffer"} continue
  set ends {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend ends [root $net]
    }
  }
  if {[llength $ends] == 2 && [lindex $ends 0] ne [lindex $ends 1]} {
    set parent([lindex $ends 1]) [lindex $ends 0]
  }
}

# Find the logical nets that ties drive
set tied {}
foreach inst $cells {
  if {$kind($inst) ne "tie"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      dict set tied [root [$iterm getNet]] 1
    }
  }
}

# Mark the logical nets that carry a signal of the top module
# Those are the connections between units, and the growth crosses them last.
set boundary {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  regsub {\\\[[0-9]+\\\]$} [$net getName] {} base
  if {[dict exists $top_signals $base]} {
    dict set boundary [root $net] 1
  }
}

# Collect the logic and macros on each logical net
# Reset, scan and tied pins are left out, since those nets join registers of every unit.
set members {}
foreach inst [concat $cells $blocks] {
  if {$kind($inst) ni {logic block} || [string match u_lane* [$inst getName]]} continue
  set sequential [[$inst getMaster] isSequential]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {$sequential && [[$iterm getMTerm] getName] in {RESET_B SCD SCE}} continue
    set logical [root $net]
    if {![dict exists $tied $logical]} {
      dict lappend members $logical $inst
    }
  }
}

# Grow each unit from its attributed cells through unattributed logic, over logical nets of at most limit cells
# Every round labels the cells next to labelled ones from the labels of the round before, so the order of the
# cells does not matter and a unit never grows through another unit's cells.
proc grow {limit crossing} {
  set voting {}
  array unset ::nets_of
  dict for {net list} $::members {
    set list [lsort -unique $list]
    if {[llength $list] > 1 && [llength $list] <= $limit && ($crossing || ![dict exists $::boundary $net])} {
      dict set voting $net $list
      foreach inst $list {
        lappend ::nets_of($inst) $net
      }
    }
  }
  set frontier {}
  foreach inst $::cells {
    if {$::kind($inst) eq "logic" && ![info exists ::unit($inst)] && [info exists ::nets_of($inst)]} {
      lappend frontier $inst
    }
  }
  set rounds 0
  set grown 0
  while {[llength $frontier] > 0} {
    incr rounds
    set found {}
    foreach inst $frontier {
      if {[info exists ::unit($inst)]} continue
      set votes {}
      foreach net $::nets_of($inst) {
        foreach other [dict get $voting $net] {
          if {$other ne $inst && [info exists ::unit($other)]} {
            dict incr votes $::unit($other)
          }
        }
      }
      if {[dict size $votes] > 0} {
        dict set found $inst [majority $votes]
      }
    }
    set frontier {}
    dict for {inst class} $found {
      set ::unit($inst) $class
      set ::rule($inst) neighbours
      incr grown
      foreach net $::nets_of($inst) {
        foreach other [dict get $voting $net] {
          if {![info exists ::unit($other)]} {
            lappend frontier $other
          }
        }
      }
    }
    set frontier [lsort -unique $frontier]
  }
  set over [expr {$crossing ? "every net" : "nets inside units"}]
  puts "Picture: $grown cells grown over $over of at most $limit cells in $rounds rounds"
}

# Grow inside the units over small nets, then over every net inside the units, then across units
# A net with many loads, such as a select or a broadcast, reaches across units, so it only takes the cells that
# no small net reaches.
grow 24 0
grow [llength $cells] 0
grow [llength $cells] 1

# Classes of the cells that a net drives, through buffer chains
proc driven {net} {
  if {[info exists ::driven_memo($net)]} {
    return $::driven_memo($net)
  }
  set ::driven_memo($net) {}
  set counts {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[info exists ::kind($inst)] && $::kind($inst) eq "buffer"} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          dict for {class count} [driven [$output getNet]] {
            dict incr counts $class $count
          }
        }
      }
    } elseif {[info exists ::unit($inst)] && [info exists ::kind($inst)] && $::kind($inst) ne "antenna"} {
      dict incr counts $::unit($inst)
    }
  }
  set ::driven_memo($net) $counts
  return $counts
}

# Class of the cell that drives a net, through buffer chains
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {$::kind($inst) eq "buffer"} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [driver [$input getNet]]
        }
      }
    }
    if {[info exists ::unit($inst)]} {
      return $::unit($inst)
    }
  }
  return ""
}

# Split driven classes into top units and partitions
proc top_votes {counts} {
  dict filter $counts script {class count} {expr {![string match u_lane* $class]}}
}
proc partition_votes {counts} {
  dict filter $counts key u_lane*
}

# Attribute buffers, hold and delay cells and ties by the cells they drive, or else by their driver
foreach inst $cells {
  if {[info exists unit($inst)] || $kind($inst) ni {buffer tie}} continue
  set counts {}
  set from ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[$iterm isOutputSignal]} {
      set counts [driven $net]
    } elseif {[$iterm isInputSignal]} {
      set from [driver $net]
    }
  }
  set top [top_votes $counts]
  if {[dict size $top] > 0} {
    set unit($inst) [majority $top]
    set rule($inst) driven
  } elseif {$from ne ""} {
    set unit($inst) $from
    set rule($inst) driver
  } elseif {[dict size [partition_votes $counts]] > 0} {
    set unit($inst) [majority [partition_votes $counts]]
    set rule($inst) driven
  }
}

# Attribute antenna diodes by the driver of their net, or else by its loads
foreach inst $cells {
  if {$kind($inst) ne "antenna"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    set from [driver $net]
    if {$from eq ""} {
      set counts [driven $net]
      set from [majority [top_votes $counts]]
    }
    if {$from eq ""} {
      set from [majority [partition_votes $counts]]
    }
    if {$from ne ""} {
      set unit($inst) $from
      set rule($inst) antenna
    }
  }
}

# Put the rest in the unattributed class
foreach inst $cells {
  if {![info exists unit($inst)]} {
    set unit($inst) unattributed
    set rule($inst) none
  }
}

# Write the table for the drawing, with every standard cell
puts "Picture: writing $::env(PICTURE_CELLS)"
set table [open $::env(PICTURE_CELLS) w]
puts $table "instance\tx\ty\tw\th\tunit\trule"
set unit_count {}
set unit_area {}
set rule_count {}
set written 0
foreach inst $cells {
  if {![info exists rule($inst)]} {
    fail "[$inst getName] is left without a class"
  }
  set box [$inst getBBox]
  set width [expr {[$box getDX] / double($micron)}]
  set height [expr {[$box getDY] / double($micron)}]
  puts $table [format "%s\t%.3f\t%.3f\t%.3f\t%.3f\t%s\t%s" [string map {\\ {}} [$inst getName]] \
    [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] $width $height $unit($inst) \
    $rule($inst)]
  dict incr unit_count $unit($inst)
  if {![dict exists $unit_area $unit($inst)]} {
    dict set unit_area $unit($inst) 0.0
  }
  dict set unit_area $unit($inst) [expr {[dict get $unit_area $unit($inst)] + $width * $height}]
  dict incr rule_count $rule($inst)
  incr written
}
close $table

# Report the classes and the rules
set total [llength $cells]
foreach class [concat $units clock_and_reset [lsort [dict keys $unit_count u_lane*]] unattributed] {
  if {![dict exists $unit_count $class]} {
    dict set unit_count $class 0
    dict set unit_area $class 0.0
  }
  puts [format "Picture: %-16s %6d cells %9.0f um2" $class [dict get $unit_count $class] [dict get $unit_area $class]]
}
foreach name {name source "net name" neighbours clock driven driver antenna none} {
  set count [expr {[dict exists $rule_count $name] ? [dict get $rule_count $name] : 0}]
  puts [format "Picture: rule %-12s %6d cells %5.1f%%" $name $count [expr {100.0 * $count / $total}]]
}
puts "Picture: [dict get $unit_count unattributed] of $written cells unattributed"
