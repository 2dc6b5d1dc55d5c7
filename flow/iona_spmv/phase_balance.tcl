# Phase tree balance
# The tree builder balances each phase tree on its own and the clk tree up to the phase combiners, but not the
# phase trees against each other at the slow corner. After the tree, the slow-corner means of the five phases lay
# 0.47 ns apart (phase 3 earliest), while at the fast corner they lay within 0.12 ns; in capture every register
# is a port register, so the spread of the phase means alone used most of the 0.5 ns port-skew allowance.
# In shift the scan clock reaches every combiner of a phase at the same time, and the clk side no longer makes
# up the differences between their subtrees: the phase 0 combiner that kept 48 registers after the placement's
# clone came out 1.45 ns earlier than the clone's 822. The four lanes took their scan clocks up to 0.43 ns apart.
#
# Three steps, each measured at the slow corner with placement parasitics and repeated until it holds. Each aims at
# the latest group as first measured, so that a buffer's overshoot does not raise the aim from round to round.
# 1. clk side: buffers at the clk input (B1) of each core combiner whose registers arrive, on average, more than
#    0.07 ns before the latest combiner's. This path carries clk only, so shift is unchanged.
# 2. scan side: delay cells or buffers at the scan clock input (A1) of each core combiner whose registers take the
#    phase's shift clock, on average, more than 0.1 ns before the latest combiner's. This path carries the scan
#    clock only, so the functional and capture clocks are unchanged.
# 3. lanes: delay cells or buffers at each lane's scan clock pin that the phase's clock reaches more than 0.08 ns
#    before it reaches the latest lane. In the repair stage the aim is instead the arrival that lines the lane's
#    registers up with the top's core registers of the phase, from the lane's own latency (ECO_LANE_LATENCY),
#    and the lanes' clk pins are lined up in the same way after step 1.
# The steps run inside procedures, because the flow sources this file inside one of its own.
source $::env(TOP_DIR)/clock_procs.tcl
set ::phase_added 0

# Core combiners: the phase combiners of the top's own registers, clones included, housekeeping left out
# unless asked for (the scan side of the repair stage's tune, where the housekeeping registers join their phase)
proc pb_core_combiners { { housekeeping 0 } } {
  set block [ord::get_db_block]
  set names {}
  foreach name [array names ::combiner_phase] {
    set inst [$block findInst $name]
    if { $inst eq "NULL" || [[$inst getMaster] isBlock] || (!$housekeeping && [string match {*u_hk_clock*} $name]) } {
      continue
    }
    # The scan clock nets also reach the antenna diodes that routing puts beside the lanes' pins
    if { [[$inst getMaster] findMTerm A1] eq "NULL" || [[$inst getMaster] findMTerm B1] eq "NULL" } {
      continue
    }
    lappend names $name
  }
  return [lsort $names]
}

# Slow-corner clk arrival at the registers below each core combiner: a dict of name to {sum count}
proc pb_subtree_sums {} {
  sta::worst_slack_cmd max
  set sums [dict create]
  foreach name [pb_core_combiners] {
    dict set sums $name [list 0.0 0]
  }
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" || $iterm eq "" || [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    set combiner [clock_pin_combiner $iterm]
    if { ![dict exists $sums $combiner] } {
      continue
    }
    set time [slow_arrival $pin clk]
    if { $time eq "" } {
      continue
    }
    lassign [dict get $sums $combiner] sum count
    dict set sums $combiner [list [expr {$sum + $time}] [expr {$count + 1}]]
  }
  dict for {name item} $sums {
    if { [lindex $item 1] == 0 } {
      error "Phase balance: no register found below $name"
    }
  }
  return $sums
}

# Insert one cell in front of a single input pin, at the pin
# The pin is named as in the database and as the timer finds it: a lane's bus pin by its plain name (scan_clk[0]),
# which the timer matches although the brackets escaped would not.
proc pb_delay_pin { inst_name pin_name pin_pattern master } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    error "Phase balance: $inst_name/$pin_name has no shape"
  }
  set index $::phase_added
  set load [get_pins $inst_name/$pin_pattern]
  if { [llength $load] != 1 } {
    error "Phase balance: [llength $load] pins match $inst_name/$pin_pattern"
  }
  insert_buffer -buffer_cell $master -net [get_nets [$net getName]] -load_pins $load \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name ${::clock_cell_prefix}phase_delay_$index -net_name ${::clock_cell_prefix}phase_delay_net_$index
  incr ::phase_added
}

# A delay cell for a gap over 0.9 ns, else a buffer of about 0.15 ns at the slow corner
# In the repair stage only buffers: there a delay cell in front of a phase 0 combiner added 1.4 to 1.7 ns where
# the tree stage had seen 0.6 ns, and overshot its aim by 0.6 ns.
proc pb_delay_master { gap } {
  if { $gap > 0.9e-9 && ![info exists ::clock_tune_extracted] } {
    return sg13g2_dlygate4sd3_1
  }
  return sg13g2_buf_4
}

# Cells to insert for a gap: one a round at the tree stage, which measures again after each. In the repair stage
# the nets that an insertion touches lose their extracted parasitics and are estimated from placement, which made
# one buffer on a long scan clock net read as 1.2 ns; there the gap is measured once, on the extracted parasitics,
# and filled with buffers of 0.13 ns each (sg13g2_buf_4 at the slow corner, as measured at the tree stage).
proc pb_count { gap } {
  if { ![info exists ::clock_tune_extracted] } {
    return 1
  }
  return [expr {max(1, round($gap / 0.13e-9))}]
}

proc pb_ns { seconds } {
  return [format %.3f [expr {1e9 * $seconds}]]
}

# Legalize the new cells, so that the next measurement sees their wires
# In the repair stage (::clock_tune_extracted), the untouched nets keep their extracted parasitics and the resizer
# estimates the nets that the new cells touch, so no estimate runs here.
proc pb_settle {} {
  detailed_placement
  if { ![info exists ::clock_tune_extracted] } {
    estimate_parasitics -placement
  }
}

# 1. clk side
proc pb_clk_side {} {
  set tolerance 0.07e-9
  set target ""
  for { set round 0 } { $round < 8 } { incr round } {
    set sums [pb_subtree_sums]
    set line {}
    set latest -1.0
    dict for {name item} $sums {
      lassign $item sum count
      set mean($name) [expr {$sum / $count}]
      set latest [expr {max($latest, $mean($name))}]
      lappend line "$name [pb_ns $mean($name)] ($count)"
    }
    if { $target eq "" } {
      set target $latest
    }
    puts "Phase balance: clk round $round, slow means: [join $line {, }]"
    set lagging {}
    foreach name [array names mean] {
      if { $mean($name) < $target - $tolerance } {
        lappend lagging $name
      }
    }
    if { [llength $lagging] == 0 } {
      return
    }
    foreach name $lagging {
      for { set index 0 } { $index < [pb_count [expr {$target - $mean($name)}]] } { incr index } {
        pb_delay_pin $name B1 B1 sg13g2_buf_4
      }
    }
    pb_settle
    if { [info exists ::clock_tune_extracted] } {
      return
    }
  }
}

# 2. scan side of the core combiners, from the registers' shift arrivals
proc pb_scan_side {} {
  set tolerance 0.1e-9
  foreach phase {0 1 2 3 4} {
    set names {}
    foreach name [pb_core_combiners [info exists ::clock_tune_extracted]] {
      if { $::combiner_phase($name) == $phase } {
        lappend names $name
      }
    }
    if { [llength $names] < 2 } {
      continue
    }
    for { set round 0 } { $round < 14 } { incr round } {
      set pins {}
      set owners {}
      foreach name $names {
        foreach pin [registers_below [list $name]] {
          lappend pins $pin
          lappend owners $name
        }
      }
      set sum [dict create]
      set count [dict create]
      foreach owner $owners time [shift_arrivals $phase $pins] {
        dict incr count $owner
        dict set sum $owner [expr {([dict exists $sum $owner] ? [dict get $sum $owner] : 0.0) + $time}]
      }
      set latest -1.0
      set line {}
      foreach name $names {
        if { ![dict exists $count $name] } {
          error "Phase balance: no register found below $name"
        }
        set latency($name) [expr {[dict get $sum $name] / [dict get $count $name]}]
        if { ![string match {*u_hk_clock*} $name] } {
          set latest [expr {max($latest, $latency($name))}]
        }
        lappend line "$name [pb_ns $latency($name)] ([dict get $count $name])"
      }
      # The aim is the latest core combiner; the housekeeping one follows it when early, but a late one stays,
      # since raising the core to it would move the whole phase later
      if { $round == 0 } {
        set target $latest
      }
      puts "Phase balance: scan clock $phase round $round, mean shift arrival: [join $line {, }]"
      set lagging 0
      foreach name $names {
        set gap [expr {$target - $latency($name)}]
        if { $gap > $tolerance } {
          for { set index 0 } { $index < [pb_count $gap] } { incr index } {
            pb_delay_pin $name A1 A1 [pb_delay_master $gap]
          }
          incr lagging
        }
      }
      if { $lagging == 0 } {
        break
      }
      pb_settle
      if { [info exists ::clock_tune_extracted] } {
        break
      }
    }
  }
}

# Mean clock latency of the lane's registers from its pins, per clock, from the lane's views (ECO_LANE_LATENCY,
# written by flow/common/clock_latency.tcl)
proc pb_lane_latency { clock } {
  if { ![info exists ::pb_lane_latency] } {
    foreach file $::env(ECO_LANE_LATENCY) {
      set channel [open $file]
      foreach line [split [read $channel] "\n"] {
        if { [regexp {^(\S+) ([0-9.]+) \d+$} $line -> name latency] } {
          set ::pb_lane_latency($name) [expr {$latency * 1e-9}]
        }
      }
      close $channel
    }
  }
  if { ![info exists ::pb_lane_latency($clock)] } {
    error "Phase balance: $::env(ECO_LANE_LATENCY) give no latency for $clock"
  }
  return $::pb_lane_latency($clock)
}

# Lane pin arrival that lines a lane's registers up with the top's core registers of a phase, in the repair stage
proc pb_lane_target { phase } {
  set names [lmap name [pb_core_combiners] {expr {$::combiner_phase($name) == $phase ? $name : [continue]}}]
  set times [shift_arrivals $phase [registers_below $names]]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set latency [pb_lane_latency scan_clk$phase]
  puts "Phase balance: scan clock $phase, core registers [pb_ns $mean], lane latency [pb_ns $latency]"
  return [expr {$mean - $latency}]
}

# 1b. the lanes' clk pins, in the repair stage: step 1 moves the top's phases later, and the tree builder had
# balanced the lanes' clk pins against the top's registers before it, so the lanes' registers would take clk
# earlier than the top's. Each lane's clk pin is delayed until its registers take clk with the top's core
# registers, from the lane's own latency.
proc pb_lane_clk {} {
  set sum 0.0
  set count 0
  dict for {name item} [pb_subtree_sums] {
    lassign $item part number
    set sum [expr {$sum + $part}]
    incr count $number
  }
  set target [expr {$sum / $count - [pb_lane_latency clk]}]
  set line {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ne "iona_lane" } {
      continue
    }
    set lane [$inst getName]
    set time [slow_arrival [get_pins $lane/clk] clk]
    if { $time eq "" } {
      error "Phase balance: clk does not reach $lane/clk"
    }
    lappend line "$lane [pb_ns $time]"
    set gap [expr {$target - $time}]
    if { $gap > 0.07e-9 } {
      for { set index 0 } { $index < [pb_count $gap] } { incr index } {
        pb_delay_pin $lane clk clk sg13g2_buf_4
      }
    }
  }
  puts "Phase balance: clk, core registers [pb_ns [expr {$sum / $count}]], lane latency\
    [pb_ns [pb_lane_latency clk]], lane pins: [join $line {, }]"
  pb_settle
}

# 3. the lanes' scan clock pins
proc pb_lane_side {} {
  set tolerance 0.08e-9
  set lanes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq "iona_lane" } {
      lappend lanes [$inst getName]
    }
  }
  foreach phase {0 1 2 3 4} {
    for { set round 0 } { $round < 14 } { incr round } {
      set pins {}
      foreach lane $lanes {
        set found [get_pins "$lane/scan_clk\[$phase\]"]
        if { [llength $found] != 1 } {
          error "Phase balance: [llength $found] pins match $lane/scan_clk\[$phase\]"
        }
        lappend pins $found
      }
      set times [shift_arrivals $phase $pins]
      if { $round == 0 } {
        set target [tcl::mathfunc::max {*}$times]
        if { [info exists ::clock_tune_extracted] && [info exists ::env(ECO_LANE_LATENCY)] } {
          set target [pb_lane_target $phase]
        }
      }
      puts "Phase balance: scan clock $phase round $round, lane pins:\
        [join [lmap lane $lanes time $times {string cat $lane " " [pb_ns $time]}] {, }]"
      set lagging 0
      foreach lane $lanes time $times {
        set gap [expr {$target - $time}]
        if { $gap > $tolerance } {
          for { set index 0 } { $index < [pb_count $gap] } { incr index } {
            pb_delay_pin $lane "scan_clk\[$phase\]" "scan_clk\[$phase\]" [pb_delay_master $gap]
          }
          incr lagging
        }
      }
      if { $lagging == 0 } {
        break
      }
      pb_settle
      if { [info exists ::clock_tune_extracted] } {
        break
      }
    }
  }
}

if { ![info exists ::clock_tune_extracted] } {
  estimate_parasitics -placement
}
pb_clk_side
if { [info exists ::clock_tune_extracted] && [info exists ::env(ECO_LANE_LATENCY)] } {
  pb_lane_clk
}
pb_scan_side
pb_lane_side
puts "Phase balance: $::phase_added cells added"
