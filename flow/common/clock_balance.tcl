# Clock tree balance by buffer size

# Each clock buffer takes the next size up when its registers arrive, on average, more than 50 ps after those of
# the buffer above it, and the next size down when they arrive that much before, in rounds at the slow corner with
# placement parasitics. The buffers right below the combiners are held to the mean of all registers. In capture
# mode every scan flop is a port register, which sign-off holds to 0.5 ns of that mean.
if { [info commands ::clock_arrival::edges] eq "" } {
  source /opt/signoff/sdc.tcl
}
set ::balance_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set ::balance_step 0.05e-9

# Slow-corner clk arrival at a register clock pin
proc balance_arrival { iterm } {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if { $pin eq "" || $pin eq "NULL" } {
    return ""
  }
  set found ""
  dict for {key time} [::clock_arrival::edges [lindex [$pin vertices] 0] rise max] {
    lassign $key clock corner edge
    if { $clock eq "clk" && $edge eq "rise" && [string match slow* $corner] } {
      set found $time
    }
  }
  return $found
}

# Clock buffers, with the register pins below each
proc balance_tree { } {
  set block [ord::get_db_block]
  set below [dict create]
  set depth [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![string match {clk*} $name] || ![string match {sg13g2_buf_*} [[$inst getMaster] getName]] } {
      continue
    }
    set pins {}
    set output [[$inst findITerm X] getNet]
    if { $output eq "NULL" } {
      continue
    }
    set pending [list $output]
    set levels 0
    while { [llength $pending] > 0 } {
      set next {}
      foreach net $pending {
        foreach iterm [$net getITerms] {
          if { ![$iterm isInputSignal] } {
            continue
          }
          set master [[$iterm getInst] getMaster]
          if { [string match {sg13g2_buf_*} [$master getName]] || [$master findMTerm GCLK] ne "NULL" } {
            set output [[[$iterm getInst] findITerm [expr {[$master findMTerm GCLK] ne "NULL" ? "GCLK" : "X"}]] getNet]
            if { $output ne "NULL" } {
              lappend next $output
            }
          } elseif { ![$master isBlock] } {
            lappend pins $iterm
          }
        }
      }
      set pending $next
      incr levels
    }
    if { [llength $pins] > 0 } {
      dict set below $inst $pins
      dict set depth $inst $levels
    }
  }
  # Nearest clock buffer up the tree, through gates
  set parent [dict create]
  foreach inst [dict keys $below] {
    set iterm [$inst findITerm A]
    set found ""
    while { $found eq "" && [$iterm getNet] ne "NULL" } {
      set driver [[$iterm getNet] getFirstOutput]
      if { $driver eq "NULL" } break
      set up [$driver getInst]
      set master [$up getMaster]
      if { [dict exists $below $up] } {
        set found $up
      } elseif { [$master findMTerm GCLK] ne "NULL" } {
        set iterm [$up findITerm CLK]
      } else {
        break
      }
    }
    dict set parent $inst $found
  }
  return [list $below $depth $parent]
}

lassign [balance_tree] below depth parent
set balance_pins {}
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if { $iterm ne "NULL" && $iterm ne "" && ![[[$iterm getInst] getMaster] isBlock] } {
    lappend balance_pins $iterm
  }
}

# Deepest buffers first, so that the leaves settle before their drivers
set order [lsort -integer -decreasing -index 1 [lmap inst [dict keys $depth] {list $inst [dict get $depth $inst]}]]
foreach round {1 2 3 4 5 6} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set arrival [dict create]
  set times {}
  foreach iterm $balance_pins {
    set time [balance_arrival $iterm]
    if { $time ne "" } {
      dict set arrival $iterm $time
      lappend times $time
    }
  }
  set target [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set sorted [lsort -real $times]
  set changed 0
  set mean [dict create]
  foreach inst [dict keys $below] {
    set sum 0.0
    set count 0
    foreach iterm [dict get $below $inst] {
      if { [dict exists $arrival $iterm] } {
        set sum [expr {$sum + [dict get $arrival $iterm]}]
        incr count
      }
    }
    if { $count > 0 } {
      dict set mean $inst [expr {$sum / $count}]
    }
  }
  # Each buffer against its parent's subtree, the top buffers against all registers
  foreach inst [dict keys $mean] {
    set up [dict get $parent $inst]
    set reference [expr {$up ne "" && [dict exists $mean $up] ? [dict get $mean $up] : $target}]
    set offset [expr {[dict get $mean $inst] - $reference}]
    set index [lsearch $::balance_sizes [[$inst getMaster] getName]]
    if { $offset > $::balance_step && $index < [llength $::balance_sizes] - 1 } {
      $inst swapMaster [[ord::get_db] findMaster [lindex $::balance_sizes [expr {$index + 1}]]]
      incr changed
    } elseif { $offset < -$::balance_step && $index > 0 } {
      $inst swapMaster [[ord::get_db] findMaster [lindex $::balance_sizes [expr {$index - 1}]]]
      incr changed
    }
  }
  puts [format "Clock balance round %d: mean %.3f ns, registers from %.3f to %.3f ns, %d buffers resized" $round \
    [expr {$target * 1e9}] [expr {[lindex $sorted 0] * 1e9}] [expr {[lindex $sorted end] * 1e9}] $changed]
}
# Upsize the buffers whose clock pins see more than 0.18 ns of slew at the slow corner
# Sign-off allows 150 ps at the typical corner, about 0.2 ns at the slow one. After balancing alone, a lane
# routed with leaves of sg13g2_buf_2 read 200 ps at the typical corner on 665 of its 3,761 clock pins.
set ::balance_slew_limit 0.18e-9
foreach round {1 2 3 4} {
  estimate_parasitics -placement
  set upsized 0
  set worst 0.0
  foreach inst [dict keys $below] {
    set slew 0.0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if { $pin ne "" && $pin ne "NULL" } {
        set slew [expr {max($slew, [get_property $pin slew_max] * 1e-9)}]
      }
    }
    set worst [expr {max($worst, $slew)}]
    set index [lsearch $::balance_sizes [[$inst getMaster] getName]]
    if { $slew > $::balance_slew_limit && $index < [llength $::balance_sizes] - 1 } {
      $inst swapMaster [[ord::get_db] findMaster [lindex $::balance_sizes [expr {$index + 1}]]]
      incr upsized
    }
  }
  puts [format "Clock balance slew round %d: worst clock pin slew %.3f ns, %d buffers upsized" $round [expr {$worst * 1e9}] $upsized]
  if { $upsized == 0 } {
    break
  }
}
estimate_parasitics -placement
