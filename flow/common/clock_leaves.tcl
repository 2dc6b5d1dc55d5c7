# Clock leaves below the phase combiners

# The tree builder gives every clock gate a tree of its own, with leaves of four flops and branch buffers of
# one or two loads (1,317 sg13g2_buf_8 in release 1.1's lane for 3,761 flops). Here the registers of each gate
# are split into clusters of at most 64, and each cluster gets a gate of its own, a
# buffer beside that gate, and leaves of at most eight flops, so that every register sits three stages below
# its gate's clock pin. The registers on a combiner's own net are clustered in the same way, each cluster behind
# a buffer in place of the gate, and each memory clock pin gets a chain of three. The tree builder then builds
# only the combiners' nets, on which every load stands at the same depth.
# The first buffer on a combiner's net must not be a master of the tree builder's list, or it takes the net for
# an existing tree and leaves it unbuffered (CTS-0105).
set ::leaf_fanout 8
set ::leaf_master sg13g2_buf_2
set block [ord::get_db_block]
set ::leaf_span [expr {400 * [$block getDbUnitsPerMicron]}]
set dbu [$block getDbUnitsPerMicron]

# Split loads into groups by halving the longer side, sizes as even as the count allows
proc leaf_split { loads groups } {
  if { $groups <= 1 } {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set loads [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
  set first [expr {$groups / 2}]
  set count [expr {int(round(double([llength $loads]) * $first / $groups))}]
  return [concat [leaf_split [lrange $loads 0 [expr {$count - 1}]] $first] \
    [leaf_split [lrange $loads $count end] [expr {$groups - $first}]]]
}

# Split loads into clusters of at most 64
# Splitting by span as well doubled the lane's gates and left its registers' spread as it was.
proc cluster_split { loads } {
  if { [llength $loads] <= $::leaf_fanout * $::leaf_fanout } {
    return [list $loads]
  }
  set halves [leaf_split $loads 2]
  return [concat [cluster_split [lindex $halves 0]] [cluster_split [lindex $halves 1]]]
}

# Split loads into leaves of at most eight, halving any leaf that spans more than 400 um (width plus height)
# One leaf of a lane's ungated cluster reached from 113 um east to 522 um west of its buffer, and its far flop saw
# 154 ps of clock slew at the typical corner with an sg13g2_buf_8.
proc leaf_groups { loads } {
  set groups {}
  foreach group [leaf_split $loads [expr {([llength $loads] + $::leaf_fanout - 1) / $::leaf_fanout}]] {
    set xs [lmap load $group {lindex $load 0}]
    set ys [lmap load $group {lindex $load 1}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if { $span > $::leaf_span && [llength $group] > 1 } {
      foreach half [leaf_split $group 2] {
        lappend groups {*}[leaf_groups $half]
      }
    } else {
      lappend groups $group
    }
  }
  return $groups
}

# Put a buffer at the centre of each group of loads, and return the buffers
proc leaf_insert { net loads prefix master } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set index 0
  set made {}
  foreach members [leaf_groups $loads] {
    set pins {}
    set x_sum 0
    set y_sum 0
    foreach member $members {
      lassign $member x y inst pin
      lappend pins [sta::find_pin "[$inst getName]/$pin"]
      incr x_sum $x
      incr y_sum $y
    }
    set x [expr {double($x_sum) / [llength $members] / $dbu}]
    set y [expr {double($y_sum) / [llength $members] / $dbu}]
    insert_buffer -buffer_cell $master -net [get_nets [$net getName]] -load_pins $pins -location [list $x $y] \
      -buffer_name "${prefix}_$index" -net_name "${prefix}_${index}_net"
    lassign [lindex $members 0] x y inst pin
    lappend made [[[[$inst findITerm $pin] getNet] getFirstOutput] getInst]
    incr index
  }
  return $made
}

# Leaves of at most eight registers below a driver, and a buffer beside the driver, sized for their number
proc clock_cluster { driver output stem registers } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set net [[$driver findITerm $output] getNet]
  set made [leaf_insert $net $registers "clkleaf_$stem" $::leaf_master]
  lassign [[$driver findITerm $output] getAvgXY] found x y
  set size [expr {[llength $made] > 4 ? "sg13g2_buf_8" : ([llength $made] > 1 ? "sg13g2_buf_4" : "sg13g2_buf_2")}]
  set pins [lmap leaf $made {sta::find_pin "[$leaf getName]/A"}]
  insert_buffer -buffer_cell $size -net [get_nets [$net getName]] -load_pins $pins \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name "clkgroup_$stem" \
    -net_name "clkgroup_${stem}_net"
  return [expr {[llength $made] + 1}]
}

# Put a chain of buffers in front of one pin, the first master nearest the pin
proc leaf_chain { iterm masters prefix x y } {
  set stage 0
  foreach master $masters {
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    insert_buffer -buffer_cell $master -net [get_nets [[$iterm getNet] getName]] -load_pins $pin \
      -location [list $x $y] -buffer_name "${prefix}_$stage" -net_name "${prefix}_${stage}_net"
    set iterm [[[[$iterm getNet] getFirstOutput] getInst] findITerm A]
    incr stage
  }
}

# Split clock gates of more than 64 registers, so that no gate needs a level between its buffer and its leaves
set clone_count 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] findMTerm GCLK] eq "NULL" } {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set registers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      lappend registers [list $x $y $iterm]
    }
  }
  if { [llength $registers] == 0 } {
    continue
  }
  set groups [cluster_split $registers]
  set parts [llength $groups]
  if { $parts < 2 } {
    continue
  }
  foreach members [lrange $groups 1 end] {
    set clone [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_part[incr clone_count]"]
    foreach pin {CLK GATE SCE} {
      set source [$inst findITerm $pin]
      if { $source ne "NULL" && [$source getNet] ne "NULL" } {
        [$clone findITerm $pin] connect [$source getNet]
      }
    }
    set clone_net [odb::dbNet_create $block "[$net getName]_part$clone_count"]
    $clone_net setSigType CLOCK
    [$clone findITerm GCLK] connect $clone_net
    set x_sum 0
    set y_sum 0
    foreach member $members {
      lassign $member x y iterm
      $iterm disconnect
      $iterm connect $clone_net
      incr x_sum $x
      incr y_sum $y
    }
    $clone setLocation [expr {$x_sum / [llength $members]}] [expr {$y_sum / [llength $members]}]
    $clone setPlacementStatus PLACED
  }
  puts "Clock leaves: split [$inst getName] over $parts gates"
}

set ::clock_leaf_nets {}
set leaf_count 0
set driver_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set gated [expr {[$master findMTerm GCLK] ne "NULL"}]
  if { $gated } {
    set net [[$inst findITerm GCLK] getNet]
  } elseif { [string match {*clock.u_cell} [$inst getName]] && [$master findMTerm X] ne "NULL" } {
    set net [[$inst findITerm X] getNet]
    lappend ::clock_leaf_nets [$net getName]
  } else {
    continue
  }
  if { $net eq "NULL" } {
    continue
  }
  regsub -all {[^A-Za-z0-9]} [$inst getName] _ stem

  # Sort the loads: registers, memories, and gates, which stay on the combiner's net
  set registers {}
  set memories {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set load_master [[$iterm getInst] getMaster]
    lassign [$iterm getAvgXY] found x y
    if { [$load_master isBlock] } {
      lappend memories [list $x $y $iterm]
    } elseif { [$load_master findMTerm GCLK] eq "NULL" } {
      lappend registers [list $x $y [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }

  # Chain each memory clock pin as deep as a register
  foreach memory $memories {
    lassign $memory x y iterm
    regsub -all {[^A-Za-z0-9]} "[[$iterm getInst] getName]_[[$iterm getMTerm] getName]" _ pin_stem
    leaf_chain $iterm {sg13g2_buf_4 sg13g2_buf_4 sg13g2_buf_2} "clkmem_$pin_stem" \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu + 4.0}]
    incr leaf_count 3
  }
  if { [llength $registers] == 0 } {
    continue
  }

  # Registers on a combiner's own net: clusters as for a gate, each behind a buffer in place of the gate
  if { !$gated } {
    set index 0
    foreach cluster [cluster_split $registers] {
      set pins {}
      set x_sum 0
      set y_sum 0
      foreach register $cluster {
        lassign $register x y load pin
        lappend pins [sta::find_pin "[$load getName]/$pin"]
        incr x_sum $x
        incr y_sum $y
      }
      insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] -load_pins $pins \
        -location [list [expr {double($x_sum) / [llength $pins] / $dbu}] [expr {double($y_sum) / [llength $pins] / $dbu}]] \
        -buffer_name "clkstand_${stem}_$index" -net_name "clkstand_${stem}_${index}_net"
      lassign [lindex $cluster 0] x y load pin
      set stand [[[[$load findITerm $pin] getNet] getFirstOutput] getInst]
      incr leaf_count [clock_cluster $stand X "${stem}_$index" $cluster]
      incr index
    }
    continue
  }

  incr leaf_count [clock_cluster $inst GCLK $stem $registers]
  incr driver_count
}
puts "Clock leaves: $leaf_count buffers below $driver_count gates and combiners"

# Build the tree on the combiners' nets and the clock port's net alone
lappend ::clock_leaf_nets clk
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -buf_list {sg13g2_buf_4 sg13g2_buf_8} -clk_nets [join $::clock_leaf_nets " "]]
puts "Clock leaves: tree builder arguments $::env(CTS_ARGS)"
