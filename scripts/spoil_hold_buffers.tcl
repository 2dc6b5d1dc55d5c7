# Hold repair gone too far, for testing the hold buffer check
set block [ord::get_db_block]

# Find the hold buffers that the flow inserted
set buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^hold(\d+)$} [$inst getName]]} {
    lappend buffers $inst
  }
}
if {[llength $buffers] == 0} {
  error "no hold buffer to spoil"
}

# Put four more of the same cell after each one, named as repair_timing names them
set number 1000000
set added 0
foreach buffer $buffers {
  set master [$buffer getMaster]
  set input ""
  set output ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "OUTPUT"} {
      set output [$mterm getName]
    } else {
      set input [$mterm getName]
    }
  }
  lassign [$buffer getLocation] x y
  set driver [$buffer findITerm $output]
  for {set stage 0} {$stage < 4} {incr stage} {
    set load [$driver getNet]
    set cell [odb::dbInst_create $block $master hold$number]
    set net [odb::dbNet_create $block spoil_net$number]
    incr number
    $driver disconnect
    $driver connect $net
    [$cell findITerm $input] connect $net
    [$cell findITerm $output] connect $load
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    set driver [$cell findITerm $output]
    incr added
  }
}
puts "Spoiled: $added delay cells added behind [llength $buffers] hold buffers"
