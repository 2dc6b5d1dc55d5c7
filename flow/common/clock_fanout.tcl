# Clock buffer fanout

# Split the loads of clock buffers over the kit's fanout limit
# The tree builder puts no buffer on the short branches of a small H-tree, so a root can drive 16 cluster
# buffers, and the Liberty limit of 8 holds on clock nets too. The loads go, by position, under new buffers
# of the driver's own size.
set fanout_limit 8
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set split_count 0
foreach inst [$block getInsts] {
  if { ![string match clkbuf_* [$inst getName]] } {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if { $net eq "NULL" } {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  if { [llength $loads] <= $fanout_limit } {
    continue
  }

  # Group the loads from west to east, fewest groups first
  set groups [expr {([llength $loads] + $fanout_limit - 1) / $fanout_limit}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  set loads [lsort -integer -index 0 $loads]
  set master [[$inst getMaster] getName]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set pins {}
    set x_sum 0
    set y_sum 0
    foreach member $members {
      lassign $member x y load_inst load_pin
      lappend pins [get_pins "[$load_inst getName]/$load_pin"]
      incr x_sum $x
      incr y_sum $y
    }
    set x [expr {double($x_sum) / [llength $members] / $dbu}]
    set y [expr {double($y_sum) / [llength $members] / $dbu}]
    insert_buffer -buffer_cell $master -net [get_nets [$net getName]] -load_pins $pins -location [list $x $y] \
      -buffer_name "[$inst getName]_split$group" -net_name "[$net getName]_split$group"
  }
  puts "Clock fanout: split [llength $loads] loads of [$inst getName] under $groups buffers"
  incr split_count
}
puts "Clock fanout: split $split_count clock buffers"
