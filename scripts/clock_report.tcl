# Clock latency and slew at the clock pins

set level $::env(CLOCK_LEVEL)
set mode $::env(CLOCK_MODE)
set corner $::env(CLOCK_CORNER)
set table_file $::env(CLOCK_TSV)
set label "$level $mode $corner"

set start [clock seconds]
proc say {message} {
  puts [format "clock_report %s %ds: %s" $::label [expr {[clock seconds] - $::start}] $message]
}
proc fail {message} {
  puts "FAIL clock_report $::label: $message"
  exit 1
}

# Check the inputs
file delete -force $table_file
foreach key {CLOCK_ODB CLOCK_SPEF CLOCK_SDC} {
  if {![file exists $::env($key)] || [file size $::env($key)] == 0} {
    fail "no $key file '$::env($key)'"
  }
}
foreach library $::env(CLOCK_LIBS) {
  if {![file exists $library]} {
    fail "no Liberty file $library"
  }
}

# Read the corner's libraries, the final database and its parasitics
foreach library $::env(CLOCK_LIBS) {
  read_liberty $library
}
say "reading $::env(CLOCK_ODB)"
read_db $::env(CLOCK_ODB)
say "reading $::env(CLOCK_SPEF)"
read_spef $::env(CLOCK_SPEF)

# Read the mode against the built tree
say "reading $::env(CLOCK_SDC)"
set ::clock_tree_built 1
source $::env(CLOCK_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation

# Read the parasitics again
# The port budgets ask for clock arrivals while the SDC is read, and the timer then keeps each net's reduced model
# from before the SDC's loads. Reading the SPEF again drops them, as sign-off does.
read_spef $::env(CLOCK_SPEF)

# Latency of one transition at a pin, for each clock: {clock seconds}
# The path tags name the clock and its source edge, and the latency is the arrival less that edge's time.
proc latencies {pin transition side} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator $transition $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} [$path tag] -> clock mark]} continue
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
    if {![dict exists $found $clock] || [tcl::mathfunc::$side $time [dict get $found $clock]] == $time} {
      dict set found $clock $time
    }
  }
  $paths finish
  return $found
}

proc slew {pin} {
  set vertex [lindex [$pin vertices] 0]
  expr {max([$vertex slew rise max], [$vertex slew fall max])}
}

# Sort the clock pins into groups
# Registers are the standard cells in the timer's register list, as sign-off takes them. That list leaves out a
# macro clock pin without a clock-to-output arc (the lane's scan_clk[1]), so the SRAM, partition and clock gate
# pins are the inputs that their Liberty cells mark as clocks.
say "timing the clock network"
sta::worst_slack_cmd max
set pins {}
set registers {}
foreach pin [all_registers -clock_pins] {
  set cell [$pin instance]
  if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    lappend pins registers $pin
    dict set registers $cell 1
  }
}
foreach cell [sta::network_leaf_instances] {
  set master [[sta::sta_to_db_inst $cell] getMaster]
  if {[string match RM_IHPSG13_* [$master getName]]} {
    set group SRAMs
  } elseif {[$master isBlock]} {
    set group partitions
  } elseif {[$master isSequential] && ![dict exists $registers $cell]} {
    set group "clock gates"
  } else {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set port [$pin liberty_port]
    if {$port ne "NULL" && [get_property $port is_clock]} {
      lappend pins $group $pin
    }
  }
}

# Measure each pin
# A pin that no clock reaches is counted under the clock "none".
set late {}
set middle {}
set slews {}
foreach {group pin} $pins {
  set pin_slew [slew $pin]
  set latest [latencies $pin rise max]
  set earliest [latencies $pin rise min]
  if {![dict size $latest]} {
    dict lappend late "none,$group" 0.0
    dict lappend slews "none,$group" [list $pin_slew [get_full_name $pin]]
    continue
  }
  dict for {clock time} $latest {
    dict lappend late "$clock,$group" $time
    dict lappend slews "$clock,$group" [list $pin_slew [get_full_name $pin]]
    if {[dict exists $earliest $clock]} {
      dict lappend middle "$clock,$group" [expr {($time + [dict get $earliest $clock]) / 2}]
    }
  }
}
if {![dict size $late]} {
  fail "no clock pin found"
}
# Refuse a session in which no register is clocked, because the path tags were then not understood.
if {![llength [dict keys $late *,registers]] || [dict keys $late *,registers] eq "none,registers"} {
  fail "no clock reaches a register clock pin"
}

# Write one row per clock and group
set stream [open $table_file.part w]
puts $stream [join {level mode corner clock group pins mean_ns min_ns max_ns mid_mean_ns worst_slew_ps worst_slew_pin} \t]
foreach key [lsort [dict keys $late]] {
  lassign [split $key ,] clock group
  set times [dict get $late $key]
  set count [llength $times]
  set values [list $count]
  if {$clock eq "none"} {
    lappend values - - - -
  } else {
    lappend values [format %.4f [expr {1e9 * [tcl::mathop::+ {*}$times] / $count}]]
    lappend values [format %.4f [expr {1e9 * [tcl::mathfunc::min {*}$times]}]]
    lappend values [format %.4f [expr {1e9 * [tcl::mathfunc::max {*}$times]}]]
    if {[dict exists $middle $key]} {
      set mids [dict get $middle $key]
      lappend values [format %.4f [expr {1e9 * [tcl::mathop::+ {*}$mids] / [llength $mids]}]]
    } else {
      lappend values -
    }
  }
  lassign [lindex [lsort -real -decreasing -index 0 [dict get $slews $key]] 0] worst_slew worst_pin
  lappend values [format %.1f [expr {1e12 * $worst_slew}]] $worst_pin
  puts $stream [join [concat [list $level $mode $corner $clock $group] $values] \t]
  say "$clock $group: [join $values { }]"
}
close $stream
file rename -force $table_file.part $table_file
say "done, $table_file"
