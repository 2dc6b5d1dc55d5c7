# Long clock leaves
# The tree builder left leaf nets of the strip's gated clocks with sinks over 1,000 um from their buffer, and
# those clock pins saw up to 315 ps of slew at the typical corner, against 150 ps. Each sink over 250 um from
# its buffer moves to the nearest leaf buffer of the same tree that has room under the fanout limit of 8, which
# keeps its latency near its neighbours'. A sink with no such buffer within 250 um gets a chain of repeaters
# from the buffer of its tree whose arrival, with the chain's delay of about 0.17 ns a stage at the slow corner,
# comes nearest the mean arrival of all registers. Chains from the sink's own leaf buffer, tried first, made
# those sinks up to 0.6 ns late.
source $::env(TOP_DIR)/chains.tcl
source $::env(TOP_DIR)/clock_procs.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set near [expr {250 * $dbu}]
set fanout_limit 8
set ::chain_repeater [[ord::get_db] findMaster sg13g2_buf_8]
set ::chain_step [expr {400 * $dbu}]
set ::chain_near $near
set ::chain_run_y 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "iona_lane" } {
    set ::chain_run_y [expr {max($::chain_run_y, [[$inst getBBox] yMax] + 12 * $dbu)}]
  }
}
set ::chain_nets {}

# Root of a clock buffer's tree: the first driver up the tree that is not a buffer
proc tree_root { inst } {
  while { [string match {sg13g2_buf_*} [[$inst getMaster] getName]] } {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if { $driver eq "NULL" } {
      return $inst
    }
    set inst [$driver getInst]
  }
  return $inst
}

# Buffers of a tree that drive registers
proc tree_leaves { root } {
  set leaves [dict create]
  set buffers {}
  set pending {}
  foreach iterm [$root getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      lappend pending [$iterm getNet]
    }
  }
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { $net eq "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [string match {sg13g2_buf_*} [[$inst getMaster] getName]] } {
        lappend pending [[$inst findITerm X] getNet]
        lappend buffers $inst
      } elseif { [$net getFirstOutput] ne "NULL" } {
        dict set leaves [[[$net getFirstOutput] getInst] getName] 1
      }
    }
  }
  return [lmap buffer $buffers {expr {[dict exists $leaves [$buffer getName]] ? $buffer : [continue]}}]
}

# Every buffer of a tree
proc tree_buffers { root } {
  set buffers {}
  set pending {}
  foreach iterm [$root getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
      lappend pending [$iterm getNet]
    }
  }
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { $net eq "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [string match {sg13g2_buf_*} [[$inst getMaster] getName]] } {
        lappend pending [[$inst findITerm X] getNet]
        lappend buffers $inst
      }
    }
  }
  return $buffers
}

# Points of a tree that may feed a moved sink or leaf: its buffers, and its root unless the root is a clock gate
# A gate (sg13g2_slgcp_1, the kit's only one with a test enable) is a weak driver. Fed from the gates' outputs, 33
# of 59 late leaves on the top built on the rebuilt lane made their gates take up to 1.17 ns, and every register
# of those gates came out late (port skew 1.209 ns in capture at sign-off).
proc chain_starts { root } {
  if { [[$root getMaster] findMTerm GCLK] ne "NULL" } {
    return [tree_buffers $root]
  }
  return [concat [list $root] [tree_buffers $root]]
}

# Loads on a net
proc load_count { net } {
  llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# Group the registers' clock pins by leaf net
set leaf_nets {}
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm eq "NULL" || $iterm eq "" || [[[$iterm getInst] getMaster] isBlock] } {
    continue
  }
  dict lappend leaf_nets [[$iterm getNet] getName] $iterm
}

# Mean slow-corner arrival of clk at the registers, the chains' target
estimate_parasitics -placement
sta::worst_slack_cmd max
set sum 0.0
set count 0
foreach pin [sta::all_registers -clock_pins] {
  set time [slow_arrival $pin clk]
  if { $time ne "" } {
    set sum [expr {$sum + $time}]
    incr count
  }
}
set target [expr {$sum / $count}]
set stage_delay 0.17e-9

# Move or chain each far sink
set moved 0
set chained 0
dict for {name sinks} $leaf_nets {
  set net [$block findNet $name]
  if { $net eq "NULL" || [$net getFirstOutput] eq "NULL" } {
    continue
  }
  set driver [$net getFirstOutput]
  lassign [$driver getAvgXY] found driver_x driver_y
  set candidates {}
  set orphans {}
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    if { abs($x - $driver_x) + abs($y - $driver_y) <= $near } {
      continue
    }
    if { [llength $candidates] == 0 } {
      set candidates [tree_leaves [tree_root [$driver getInst]]]
    }
    set best ""
    set best_distance $near
    foreach buffer $candidates {
      set output [[$buffer findITerm X] getNet]
      if { $output eq $net || [load_count $output] >= $fanout_limit } {
        continue
      }
      lassign [[$buffer findITerm X] getAvgXY] found buffer_x buffer_y
      set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
      if { $distance < $best_distance } {
        set best $buffer
        set best_distance $distance
      }
    }
    if { $best eq "" } {
      lappend orphans $sink
      continue
    }
    $sink disconnect
    $sink connect [[$best findITerm X] getNet]
    incr moved
  }
  foreach sink $orphans {
    # Pick the start whose arrival and chain come nearest the target
    lassign [$sink getAvgXY] found x y
    set root [tree_root [$driver getInst]]
    set best ""
    set best_error 1.0
    foreach start [chain_starts $root] {
      set output [expr {[$start findITerm X] ne "NULL" ? [$start findITerm X] : [$start findITerm GCLK]}]
      if { $output eq "NULL" || [$output getNet] eq "NULL" || [load_count [$output getNet]] >= $fanout_limit } {
        continue
      }
      set arrival [slow_arrival [get_pins [$start getName]/[[$output getMTerm] getName]] clk]
      if { $arrival eq "" } {
        continue
      }
      lassign [$output getAvgXY] found start_x start_y
      set stages [expr {int(ceil((abs($x - $start_x) + abs($y - $start_y)) / double($::chain_step)))}]
      set error [expr {abs($arrival + $stages * $stage_delay - $target)}]
      if { $error < $best_error } {
        set best $output
        set best_error $error
      }
    }
    if { $best eq "" } {
      set best $driver
    }
    lassign [$best getAvgXY] found start_x start_y
    if { abs($x - $start_x) + abs($y - $start_y) <= $near } {
      $sink disconnect
      $sink connect [$best getNet]
      incr moved
    } else {
      chain_loads $best [list $sink] "clock_leaf_$chained"
      incr chained
    }
  }
}
puts [format "Clock leaves: %d sinks moved to a nearer buffer, %d chained with %d buffers, target %.3f ns" $moved $chained [llength $::chain_nets] [expr {1e9 * $target}]]

# Late leaves
# Once the phase trees were balanced at the slow corner, the result queue's memory output registers, in a row of
# their own under the memory, came out 0.62 ns after the mean in phase 4: their branch of the tree ends in a wire
# buffer and a leaf buffer that drives the whole row. A leaf buffer whose registers arrive, on average, over
# 0.3 ns after the mean takes its input instead from the buffer of its tree, or a chain from it, whose arrival
# and chain bring the registers nearest the mean. Behind a clock gate, only the gate's buffers may feed it
# (chain_starts).
estimate_parasitics -placement
sta::worst_slack_cmd max
set late_limit 0.3e-9
set late_leaves [dict create]
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm eq "NULL" || $iterm eq "" || [[[$iterm getInst] getMaster] isBlock] } {
    continue
  }
  set time [slow_arrival $pin clk]
  if { $time ne "" } {
    dict lappend late_leaves [[$iterm getNet] getName] $time
  }
}
set late_moved 0
dict for {name times} $late_leaves {
  set mean_time [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  if { $mean_time <= $target + $late_limit } {
    continue
  }
  set leaf [[[$block findNet $name] getFirstOutput] getInst]
  if { ![string match {sg13g2_buf_*} [[$leaf getMaster] getName]] } {
    continue
  }
  set leaf_input [$leaf findITerm A]
  set below [expr {$mean_time - [slow_arrival [get_pins [$leaf getName]/A] clk]}]
  set excluded [concat [list $leaf] [tree_buffers $leaf]]
  lassign [$leaf_input getAvgXY] found x y
  set root [tree_root $leaf]
  set best ""
  set best_error 1.0
  foreach start [chain_starts $root] {
    if { [lsearch -exact $excluded $start] >= 0 } {
      continue
    }
    set output [expr {[$start findITerm X] ne "NULL" ? [$start findITerm X] : [$start findITerm GCLK]}]
    if { $output eq "NULL" || [$output getNet] eq "NULL" || [load_count [$output getNet]] >= $fanout_limit } {
      continue
    }
    set arrival [slow_arrival [get_pins [$start getName]/[[$output getMTerm] getName]] clk]
    if { $arrival eq "" } {
      continue
    }
    lassign [$output getAvgXY] found start_x start_y
    set stages [expr {int(ceil((abs($x - $start_x) + abs($y - $start_y)) / double($::chain_step)))}]
    set error [expr {abs($arrival + $stages * $stage_delay + $below - $target)}]
    if { $error < $best_error } {
      set best $output
      set best_error $error
    }
  }
  if { $best eq "" } {
    continue
  }
  set old_net [$leaf_input getNet]
  lassign [$best getAvgXY] found start_x start_y
  if { abs($x - $start_x) + abs($y - $start_y) <= $near } {
    $leaf_input disconnect
    $leaf_input connect [$best getNet]
    drop_dead_buffers $old_net [$best getInst]
  } else {
    chain_loads $best [list $leaf_input] "clock_late_$late_moved"
  }
  puts [format "Clock leaves: leaf %s, registers %.3f ns after the mean, now fed from %s" [$leaf getName] \
    [expr {1e9 * ($mean_time - $target)}] [[$best getInst] getName]]
  incr late_moved
}
puts "Clock leaves: $late_moved late leaf buffers fed earlier"
