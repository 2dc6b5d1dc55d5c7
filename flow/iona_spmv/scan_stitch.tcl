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

# Check the chains against the lane's: at most 800 flops each, and within a tenth of its chain length
set lane_chain 681.5
set report [open $::env(REPORTS_DIR)/scan_chains.txt r]
gets $report
set shortest 1000000
set longest 0
while {[gets $report line] >= 0} {
  set length [lindex $line 1]
  set shortest [expr {min($shortest, $length)}]
  set longest [expr {max($longest, $length)}]
}
close $report
puts "Scan: top chains hold $shortest to $longest flops"
if {$longest > 800 || $longest > 1.1 * $lane_chain || $shortest < 0.9 * $lane_chain} {
  utl::error FLW 941 "Top chains of $shortest to $longest flops miss the lane's $lane_chain by more than a tenth"
}
