# Top scan chains

# Return the instances on a net, looking through the chains of buffers that buffer_ports and the
# timing-driven placer's repair put on long port nets
proc port_neighbours {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend found $inst
      if {[string match {sg13g2_buf_*} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm [expr {[$iterm isOutputSignal] ? "A" : "X"}]] getNet]
      }
    }
  }
  return $found
}

# Hide the ports that carry the partitions' chains while the stitcher runs, because it takes every
# scan_in and scan_out port for a chain of its own level
set block [ord::get_db_block]
set partition_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_in* $name] && ![string match scan_out* $name]} continue
  foreach inst [port_neighbours [$bterm getNet]] {
    if {[[$inst getMaster] getName] eq "iona_lane"} {
      lappend partition_ports [list $bterm $name]
      $bterm rename "partition_$name"
      break
    }
  }
}
puts "Scan: [llength $partition_ports] ports carry the partitions' chains"
if {[llength $partition_ports] == 0} {
  utl::error FLW 940 "No scan port reaches a partition"
}

# Give each top chain's output its own tie cell
# Synthesis drives all the tied scan outputs from one tie cell through port buffers, and the stitcher
# would otherwise hang every one of them on the last chain's gate.
set tielo [[ord::get_db] findMaster sg13g2_tielo]
set split 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_out* $name]} continue
  set driver [[$bterm getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match {sg13g2_buf_*} [[[$driver getInst] getMaster] getName]]} continue
  set input [[$driver getInst] findITerm A]
  set shared [$input getNet]
  if {$shared eq "NULL" || [llength [$shared getITerms]] <= 2} continue
  set source [$shared getFirstOutput]
  if {$source eq "NULL" || [[[$source getInst] getMaster] getName] ne "sg13g2_tielo"} continue
  regsub -all {[^A-Za-z0-9]} $name _ suffix
  set net [odb::dbNet_create $block "${suffix}_tie"]
  set tie [odb::dbInst_create $block $tielo "${suffix}_tie_cell"]
  $input disconnect
  $input connect $net
  [$tie findITerm L_LO] connect $net
  lassign [[$driver getInst] getLocation] x y
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  incr split
}
puts "Scan: $split scan outputs given their own tie cell"

source $::env(COMMON_DIR)/scan_stitch.tcl

foreach entry $partition_ports {
  lassign $entry bterm name
  $bterm rename $name
}

# Check the chains against the lane's as built: every chain of both levels at most 800 flops, and the longest
# within a tenth of the shortest. The lane's chain lengths come from its own stitching report, which
# top-lane-views copies beside its views.
proc chain_lengths { path } {
  if { ![file exists $path] } {
    utl::error FLW 942 "No chain report $path"
  }
  set report [open $path r]
  gets $report
  set lengths {}
  while { [gets $report line] >= 0 } {
    if { [llength $line] < 2 || ![string is integer -strict [lindex $line 1]] } {
      utl::error FLW 943 "Unreadable line in $path: $line"
    }
    lappend lengths [lindex $line 1]
  }
  close $report
  if { [llength $lengths] == 0 } {
    utl::error FLW 944 "No chain in $path"
  }
  return $lengths
}
set top_lengths [chain_lengths $::env(REPORTS_DIR)/scan_chains.txt]
set lane_lengths [chain_lengths $::env(LANE_SCAN_CHAINS)]
set all_lengths [concat $top_lengths $lane_lengths]
set shortest [tcl::mathfunc::min {*}$all_lengths]
set longest [tcl::mathfunc::max {*}$all_lengths]
puts "Scan: top chains hold [tcl::mathfunc::min {*}$top_lengths] to [tcl::mathfunc::max {*}$top_lengths] flops,\
  the lane's [tcl::mathfunc::min {*}$lane_lengths] to [tcl::mathfunc::max {*}$lane_lengths]"
if { $longest > 800 || $longest > 1.1 * $shortest } {
  utl::error FLW 941 "Chains of $shortest to $longest flops: more than 800, or the longest more than a tenth over the shortest"
}
