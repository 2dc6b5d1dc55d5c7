# Hold buffer share of the cell area

set check $::env(HOLD_CHECK)
set limit_pct $::env(HOLD_LIMIT_PCT)

proc stop {message} {
  puts "FAIL $::check: $message"
  exit 1
}

if {![info exists ::env(HOLD_ODB)] || ![file exists $::env(HOLD_ODB)]} {
  stop "no database to measure"
}
puts "Hold buffers: reading $::env(HOLD_ODB)"
read_db $::env(HOLD_ODB)
if {[info exists ::env(HOLD_SPOIL)] && $::env(HOLD_SPOIL) ne ""} {
  puts "Hold buffers: spoiling the copy in memory with $::env(HOLD_SPOIL)"
  source $::env(HOLD_SPOIL)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Standard cells with signal pins, which leaves out fill, decap, taps and macros
# repair_timing -hold names each cell that it inserts hold<N>, so the name alone marks a hold buffer. A functional
# register such as hold_reg does not match.
set cell_count 0
set cell_area 0.0
set hold_count 0
set hold_area 0.0
set hold_masters [dict create]
set odd {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]]} continue
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    } else {
      incr inputs
    }
  }
  if {$inputs + $outputs == 0} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^hold\d+$} [$inst getName]]} {
    if {$inputs != 1 || $outputs != 1} {
      lappend odd "[$inst getName] ([$master getName])"
    }
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
    dict incr hold_masters [$master getName]
  }
}

# Stop when a hold name marks a cell that is not a buffer, since the count would then be wrong
if {[llength $odd] > 0} {
  stop "[llength $odd] cells named like hold buffers are not buffers: [lrange $odd 0 4]"
}
if {$cell_count == 0} {
  stop "the database holds no standard cell"
}

set share_pct [expr {100.0 * $hold_area / $cell_area}]
set masters [join [lmap {name count} $hold_masters {format "%d %s" $count $name}] {, }]
puts [format "Hold buffers: %d cells of %.0f um2 (%s)" $hold_count $hold_area [expr {$hold_count ? $masters : "none"}]]
puts [format "Hold buffers: %d standard cells of %.0f um2, without fill, decap, taps and macros" $cell_count $cell_area]
set summary [format "%s: %d hold buffers, %.0f of %.0f um2, %.2f%% of the cell area, limit under %s%%" \
  [$block getName] $hold_count $hold_area $cell_area $share_pct $limit_pct]
if {$share_pct >= $limit_pct} {
  stop $summary
}
puts "PASS $check: $summary"
