# Flat sta session loader

set level [expr {[info exists ::env(FLAT_LEVEL)] ? $::env(FLAT_LEVEL) : "flat"}]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set session "$level $mode $corner"
set started [clock seconds]
set failures {}
set summary [dict create level $level mode $mode corner $corner]
file mkdir $out

# Allow a few unmatched SPEF lines and unannotated nets
set small_count 10

proc note {message} {
  puts "Flat $::session: $message"
  flush stdout
}

proc fail {message} {
  lappend ::failures $message
  puts "Flat $::session: FAIL $message"
  flush stdout
}

# Stop at once when the session cannot go on
proc stop {message} {
  fail $message
  write_summary
  exit 1
}

proc write_summary {} {
  dict set ::summary seconds [expr {[clock seconds] - $::started}]
  dict set ::summary failures $::failures
  set channel [open $::out/summary.dict w]
  puts $channel $::summary
  close $channel
}

# Run a script in the caller's scope and return what it printed. An error stops the session, because
# sta's own capture would swallow it.
proc capture {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    puts -nonewline $text
    stop "[lindex [split $script \n] 0]: $message"
  }
  return $text
}

proc need_file {variable} {
  if {![info exists ::env($variable)]} {
    stop "$variable is not set"
  }
  foreach path $::env($variable) {
    if {![file readable $path]} {
      stop "$variable names $path, which does not exist"
    }
  }
  return $::env($variable)
}

# Convert to ns, or none where nothing is timed
proc ns {seconds} {
  if {abs($seconds) > 1e-3} {
    return "none"
  }
  return [format %.3f [expr {$seconds * 1e9}]]
}

# Read the corner's libraries
note "reading the $corner libraries"
foreach lib [need_file FLAT_LIBS_$corner] {
  read_liberty $lib
}
if {$level eq "top"} {
  read_liberty [need_file FLAT_LANE_LIB_$corner]
}

# Read the netlists and link the design
if {$level eq "lane"} {
  set design iona_lane
  read_verilog [need_file FLAT_LANE_NETLIST]
} else {
  set design iona_spmv
  if {$level eq "flat"} {
    read_verilog [need_file FLAT_LANE_NETLIST]
  }
  read_verilog [need_file FLAT_TOP_NETLIST]
}
if {[catch {link_design $design} message] || ![sta::network_is_linked]} {
  stop "$design does not link: $message"
}

# Check that every leaf cell has a timing model
set lanes {}
set unmodelled {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    if {[get_property $cell ref_name] eq "iona_lane"} {
      lappend lanes [get_full_name $cell]
    }
  } elseif {[$cell liberty_cell] eq "NULL"} {
    lappend unmodelled "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {[llength $unmodelled]} {
  stop "[llength $unmodelled] cells have no Liberty model, for example [lrange $unmodelled 0 4]"
}
set lanes [lsort $lanes]
if {$level eq "flat" && [llength $lanes] != 4} {
  stop "found [llength $lanes] lane copies in the netlist, not four"
}
note "linked $design, [sta::network_leaf_instance_count] cells, lane copies: [expr {[llength $lanes] ? $lanes : "none"}]"

# Read the parasitics, the lane's once per copy
proc read_parasitics {args} {
  set log [capture {read_spef {*}$args}]
  set mismatches [regexp -all -line {^Warning.*not found} $log]
  puts -nonewline $log
  set channel [open [lindex $args end]]
  incr ::spef_nets [regexp -all -line {^\*D_NET} [read $channel]]
  close $channel
  return $mismatches
}
set spef_nets 0
set mismatches 0
if {$level eq "lane"} {
  incr mismatches [read_parasitics [need_file FLAT_LANE_SPEF_$corner]]
} else {
  incr mismatches [read_parasitics [need_file FLAT_TOP_SPEF_$corner]]
  foreach lane $lanes {
    incr mismatches [read_parasitics -path $lane [need_file FLAT_LANE_SPEF_$corner]]
  }
}
dict set summary spef_mismatches $mismatches
if {$mismatches > $small_count} {
  stop "$mismatches SPEF lines name nets or pins that the netlists do not have (at most $small_count)"
}

# Read the mode's constraints against the built trees
set ::clock_tree_built 1
set sdc_name [expr {$level eq "lane" ? "iona_lane_$mode.sdc" : "iona_spmv_$mode.sdc"}]
set sdc [need_file FLAT_SDC_DIR]/$sdc_name
if {![file readable $sdc]} {
  stop "no constraints $sdc"
}
set failed [catch {read_sdc $sdc} message]
if {$failed} {
  stop "the constraints $sdc do not read: $message"
}
set_propagated_clock [all_clocks]
note "read $sdc_name, clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"

# Count the loaded nets that have no parasitics
set log [capture {report_parasitic_annotation -report_unannotated}]
set channel [open $out/annotation.txt w]
puts -nonewline $channel $log
close $channel
set unconnected 0
set unloaded 0
set unannotated {}
foreach line [split $log \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || [$pin net] eq "NULL"} {
    incr unconnected
  } elseif {![llength [sta::net_load_pins [$pin net]]]} {
    incr unloaded
  } else {
    lappend unannotated $name
  }
}
dict set summary unannotated [llength $unannotated]
dict set summary spef_nets $spef_nets
note "parasitics: $spef_nets nets read, [llength $unannotated] loaded nets without parasitics,\
  drivers without a net $unconnected, drivers without loads $unloaded, SPEF lines unmatched $mismatches"
if {[llength $unannotated] > $small_count} {
  stop "[llength $unannotated] loaded nets have no parasitics (at most $small_count), for example [lrange $unannotated 0 4]"
}
