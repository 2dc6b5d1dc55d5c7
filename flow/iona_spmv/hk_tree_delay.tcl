# Housekeeping tree delay
# In shift mode the housekeeping tree and the core tree of the same phase hang on one scan clock, and the chains
# cross between them. The core tree carries the delay that balances it against the lanes, so delay buffers at the
# housekeeping combiner's output make up the difference of the two subtrees.
# Both sides are read as shift arrivals at their registers (shift_arrivals in clock_procs.tcl). An earlier model,
# the arrival at each combiner's scan input plus its subtree's functional latency, left out the combiners' own
# delays from that input, and the housekeeping registers came out 0.33 ns after the core ones at sign-off.
# The buffers go in batches, legalized before each reading, so that their wires count.
source $::env(TOP_DIR)/clock_procs.tcl
set block [ord::get_db_block]
set hk_combiner [$block findInst u_hk_clock.u_cell]
set hk_phase $::combiner_phase([$hk_combiner getName])
set core_combiners {}
foreach name [array names ::combiner_phase] {
  set inst [$block findInst $name]
  if { $::combiner_phase($name) == $hk_phase && $inst ne $hk_combiner && ![[$inst getMaster] isBlock] } {
    lappend core_combiners $name
  }
}

# Mean shift arrival of the core and the housekeeping registers
proc hk_subtree_means { phase core_pins hk_pins } {
  set times [shift_arrivals $phase [concat $core_pins $hk_pins]]
  set core [lrange $times 0 [expr {[llength $core_pins] - 1}]]
  set hk [lrange $times [llength $core_pins] end]
  return [list [expr {[tcl::mathop::+ {*}$core] / [llength $core]}] [expr {[tcl::mathop::+ {*}$hk] / [llength $hk]}]]
}

estimate_parasitics -placement
set core_pins [registers_below $core_combiners]
set hk_pins [registers_below [list [$hk_combiner getName]]]
if { [llength $core_pins] == 0 || [llength $hk_pins] == 0 } {
  error "Housekeeping tree: [llength $core_pins] core and [llength $hk_pins] housekeeping registers in phase $hk_phase"
}
set dbu [$block getDbUnitsPerMicron]
set location [$hk_combiner getLocation]
set x [expr {double([lindex $location 0]) / $dbu}]
set y [expr {double([lindex $location 1]) / $dbu}]
set added 0
for { set round 0 } { $round < 6 } { incr round } {
  lassign [hk_subtree_means $hk_phase $core_pins $hk_pins] core_latency hk_latency
  puts [format "Housekeeping tree: round %d, core registers %.3f ns, housekeeping registers %.3f ns, shift arrivals" \
    $round [expr {1e9 * $core_latency}] [expr {1e9 * $hk_latency}]]
  set gap [expr {$core_latency - $hk_latency}]
  if { $gap < 0.05e-9 } {
    break
  }
  # About 0.105 ns a buffer at the slow corner
  set batch [expr {max(1, int($gap / 0.105e-9))}]
  for { set index 0 } { $index < $batch } { incr index } {
    set net [[$hk_combiner findITerm X] getNet]
    insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets [$net getName]] -location [list $x $y] \
      -buffer_name hk_tree_delay_$added -net_name hk_tree_delay_net_$added
    incr added
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "Housekeeping tree: added $added buffers"
