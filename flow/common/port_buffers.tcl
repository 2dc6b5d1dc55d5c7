# Input buffers that buffer_ports leaves out
# buffer_ports skips inputs under case analysis, which still switch in the test modes.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set master [[ord::get_db] findMaster sg13g2_buf_4]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} || $name in $clock_ports } {
    continue
  }
  set loads [[$bterm getNet] getITerms]
  if { [llength $loads] == 1 && [string match {sg13g2_buf_*} [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    continue
  }
  # Move the loads behind a new buffer beside the pin
  # Bus brackets stay out of the new names, which the extracted SPEF would otherwise escape past the timer.
  set net [$bterm getNet]
  set stem [string map {[ _ ] {}} $name]
  set buffered [odb::dbNet_create $block "${stem}_buffered"]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  set buffer [odb::dbInst_create $block $master "input_buffer_$stem"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[[$block getCoreArea] yMax] - [$master getHeight]}]
  $buffer setPlacementStatus PLACED
  puts "Buffered input $name"
}
