# Scan chain stitching
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc port_net { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 920 "Port $name is missing"
  }
  return [$bterm getNet]
}

proc is_buffer { inst } {
  return [string match {sg13g2_buf_*} [[$inst getMaster] getName]]
}

# Net behind an input port's buffer, if it has one
proc input_net { name } {
  set net [port_net $name]
  set loads [$net getITerms]
  if { [llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]] } {
    return [[[[lindex $loads 0] getInst] findITerm X] getNet]
  }
  return $net
}

# Net ahead of an output port's buffer, if it has one
proc output_net { name } {
  set net [port_net $name]
  set driver [$net getFirstOutput]
  if { $driver ne "NULL" && [is_buffer [$driver getInst]] } {
    return [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

proc bus_ports { pattern } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [string match $pattern [$bterm getName]] } {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Return the phase group whose combiner clocks this net, through clock gates and buffers
proc clock_phase { net } {
  set trail {}
  while { 1 } {
    set name [$net getName]
    if { [info exists ::net_phase($name)] } {
      set phase $::net_phase($name)
      set combiner $::net_combiner($name)
      break
    }
    lappend trail $name
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      utl::error FLW 921 "Clock net $name has no driving cell"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { [info exists ::combiner_phase([$inst getName])] } {
      set phase $::combiner_phase([$inst getName])
      set combiner [$inst getName]
      break
    }
    if { [$master findMTerm GCLK] ne "NULL" } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [llength [$inst getITerms]] <= 4 && [$master findMTerm A] ne "NULL" } {
      set net [[$inst findITerm A] getNet]
    } else {
      utl::error FLW 922 "Clock net $name is driven by [$inst getName] ([$master getName]), not by a phase combiner"
    }
  }
  foreach name $trail {
    set ::net_phase($name) $phase
    set ::net_combiner($name) $combiner
  }
  return $phase
}

# Tie a pin to a net, and remove a tie cell that it leaves without a load
proc move_pin { iterm net } {
  set old [$iterm getNet]
  if { $old ne "NULL" } {
    $iterm disconnect
    remove_dangling_tie $old
  }
  $iterm connect $net
}

proc remove_dangling_tie { net } {
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      if { [string match {sg13g2_tie*} [[[$iterm getInst] getMaster] getName]] } {
        lappend ties [$iterm getInst]
      }
    } else {
      incr loads
    }
  }
  if { $loads == 0 && [llength [$net getBTerms]] == 0 } {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    if { [llength [$net getITerms]] == 0 } {
      odb::dbNet_destroy $net
    }
  }
}

# Test controls and chain ports
set scan_en [input_net scan_en]
set scan_mode [input_net scan_mode]
set scan_in_ports [bus_ports {scan_in*}]
set scan_out_ports [bus_ports {scan_out*}]
set chains [llength $scan_in_ports]
if { $chains == 0 || $chains != [llength $scan_out_ports] } {
  utl::error FLW 923 "Found $chains scan inputs and [llength $scan_out_ports] scan outputs"
}

# Find the phase combiners from the shift clock ports
array set ::combiner_phase {}
array set ::net_phase {}
array set ::net_combiner {}
foreach port [bus_ports {scan_clk*}] {
  regexp {\[(\d+)\]} $port -> phase
  foreach iterm [[input_net $port] getITerms] {
    if { ![$iterm isOutputSignal] } {
      set ::combiner_phase([[$iterm getInst] getName]) $phase
    }
  }
}
set phases {}
foreach {name phase} [array get ::combiner_phase] {
  lappend phases $phase
}
set phases [lsort -integer -decreasing -unique $phases]
puts "Scan: [array size ::combiner_phase] phase combiners, phases $phases"

# Open every clock gate in shift
set gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master findMTerm GCLK] ne "NULL" && [$master findMTerm SCE] ne "NULL" } {
    move_pin [$inst findITerm SCE] $scan_en
    incr gates
  }
}
puts "Scan: $gates clock gates enabled by scan_en"

# Sort the scan flops by phase group
foreach phase $phases {
  set group($phase) {}
}
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master findMTerm SCD] eq "NULL" } {
    continue
  }
  set phase [clock_phase [[$inst findITerm CLK] getNet]]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend group($phase) [list $inst $x $y]
  incr flops
}
if { $flops > 800 * $chains } {
  utl::error FLW 924 "$flops scan flops do not fit $chains chains of 800"
}

# Cut each phase group into one column per chain, and walk each column in a serpentine of bands.
# Odd phases walk south to north and even ones north to south, so that segments meet end to end.
# The flops left over by the division go to different chains in turn, which keeps the chains balanced.
set band [expr {5 * 3.78 * $dbu}]
set extra 0
for { set chain 0 } { $chain < $chains } { incr chain } {
  set order($chain) {}
}
foreach phase $phases {
  set members [lsort -integer -index 1 $group($phase)]
  set count [llength $members]
  set start 0
  for { set chain 0 } { $chain < $chains } { incr chain } {
    set turn [expr {($chain - $extra + $chains) % $chains}]
    set size [expr {$count / $chains + (($turn < $count % $chains) ? 1 : 0)}]
    set segment [lrange $members $start [expr {$start + $size - 1}]]
    incr start $size
    set keyed {}
    foreach member $segment {
      lassign $member inst x y
      set row [expr {int($y / $band)}]
      if { $phase % 2 == 0 } {
        set row [expr {-$row}]
      }
      set key [expr {$row % 2 == 0 ? $x : -$x}]
      lappend keyed [list $inst $row $key]
    }
    # Put the flops of the combiners in SCAN_LAST_COMBINERS at the end of their segment
    # Such a tree shares its scan clock with the phase's core tree but is balanced against it at the slow
    # corner only, so the chain crosses from the core tree into it and never back.
    set first {}
    set last {}
    foreach member [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
      set inst [lindex $member 0]
      clock_phase [[$inst findITerm CLK] getNet]
      if { [info exists ::env(SCAN_LAST_COMBINERS)] \
             && $::net_combiner([[[$inst findITerm CLK] getNet] getName]) in $::env(SCAN_LAST_COMBINERS) } {
        lappend last $inst
      } else {
        lappend first $inst
      }
    }
    lappend order($chain) {*}$first {*}$last
  }
  set extra [expr {($extra + $count % $chains) % $chains}]
}

# Stitch, and end no chain on a synchronizer's first stage
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [format "%-6s %6s  %s" chain flops "flops per phase, 4 to 0"]
for { set chain 0 } { $chain < $chains } { incr chain } {
  set members $order($chain)

  # Swap a synchronizer's first stage at the end with the nearest earlier flop of the same phase
  set last [expr {[llength $members] - 1}]
  set stage [lindex $members $last]
  if { [string match $::env(SCAN_SYNC_FIRST_STAGE) [$stage getName]] } {
    set phase [clock_phase [[$stage findITerm CLK] getNet]]
    for { set index [expr {$last - 1}] } { $index >= 0 } { incr index -1 } {
      set other [lindex $members $index]
      if { [clock_phase [[$other findITerm CLK] getNet]] != $phase } {
        break
      }
      if { ![string match $::env(SCAN_SYNC_FIRST_STAGE) [$other getName]] } {
        set members [lreplace [lreplace $members $index $index $stage] $last $last $other]
        break
      }
    }
  }
  if { [string match $::env(SCAN_SYNC_FIRST_STAGE) [[lindex $members end] getName]] } {
    utl::error FLW 925 "Chain $chain can only end on a synchronizer's first stage"
  }

  set previous [input_net [lindex $scan_in_ports $chain]]
  set index 0
  foreach inst $members {
    move_pin [$inst findITerm SCD] $previous
    move_pin [$inst findITerm SCE] $scan_en
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if { $previous eq "NULL" } {
      set previous [odb::dbNet_create $block "scan_chain${chain}_$index"]
      $q connect $previous
    }
    incr index
  }

  # Gate the chain's output with scan_mode, so that it stays low in functional use
  set out_net [output_net [lindex $scan_out_ports $chain]]
  foreach iterm [$out_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
      $iterm disconnect
      if { [string match {sg13g2_tie*} [[$driver getMaster] getName]] } {
        odb::dbInst_destroy $driver
      }
    }
  }
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] "scan_out_gate$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_mode
  set last_box [[lindex $members end] getBBox]
  $gate setLocation [$last_box xMin] [$last_box yMin]
  $gate setPlacementStatus PLACED

  # Drive the port through a buffer, as every other output
  if { [llength [$out_net getBTerms]] > 0 } {
    set gated [odb::dbNet_create $block "scan_out_gated$chain"]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] "scan_out_buffer$chain"]
    [$gate findITerm X] connect $gated
    [$buffer findITerm A] connect $gated
    [$buffer findITerm X] connect $out_net
    set pin_box [[$block findBTerm [lindex $scan_out_ports $chain]] getBBox]
    $buffer setLocation [$pin_box xMin] [expr {[[$block getCoreArea] yMax] - [[$buffer getMaster] getHeight]}]
    $buffer setPlacementStatus PLACED
  } else {
    [$gate findITerm X] connect $out_net
  }

  set counts {}
  foreach phase $phases {
    set in_phase 0
    foreach inst $members {
      if { [clock_phase [[$inst findITerm CLK] getNet]] == $phase } {
        incr in_phase
      }
    }
    lappend counts $in_phase
  }
  puts $report [format "%-6d %6d  %s" $chain [llength $members] $counts]
  puts "Scan: chain $chain holds [llength $members] flops ($counts), ends on [[lindex $members end] getName]"
}
close $report
global_connect
