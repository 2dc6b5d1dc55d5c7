# Top scan chains

# Hide the ports that carry the partitions' chains while the stitcher runs, because it takes every
# scan_in and scan_out port for a chain of its own level
set block [ord::get_db_block]
set partition_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_in* $name] && ![string match scan_out* $name]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "iona_lane"} {
      lappend partition_ports [list $bterm $name]
      $bterm rename "partition_$name"
      break
    }
  }
}
puts "Scan: [llength $partition_ports] ports carry the partitions' chains"

source $::env(COMMON_DIR)/scan_stitch.tcl

foreach entry $partition_ports {
  lassign $entry bterm name
  $bterm rename $name
}
