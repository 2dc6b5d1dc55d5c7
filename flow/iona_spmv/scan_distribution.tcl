# Scan control distribution
# The functional constraints hold scan_mode and every scan_clk at 0, so the flow's repairs never buffer their
# nets, and repair_design freed for them left 2.8 ns of slew at the far pins of the strip. scan_en into the
# lanes has 2.5 ns of the tester's three-cycle window (see the plan), and the repair's fanout tree took 2.6 ns
# there through seven weak buffers. Each far group of loads gets a chain of strong repeaters of its own from
# the port's buffer, down the strip and along the run just above the lanes.
source $::env(TOP_DIR)/chains.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::chain_repeater [[ord::get_db] findMaster sg13g2_buf_8]
set ::chain_step [expr {400 * $dbu}]
set ::chain_near [expr {150 * $dbu}]
set ::chain_run_y 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "iona_lane" } {
    set ::chain_run_y [expr {max($::chain_run_y, [[$inst getBBox] yMax] + 12 * $dbu)}]
  }
}
set ::chain_nets {}

# Loads of a net and of the buffers behind it
proc loads_behind { net } {
  set loads {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [string match {sg13g2_buf_*} [[$inst getMaster] getName]] } {
        lappend pending [[$inst findITerm X] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  return $loads
}

# Output of the single buffer on an input port
proc port_buffer_output { name } {
  set loads [[[ord::get_db_block] findBTerm $name] getNet]
  set loads [$loads getITerms]
  set buffer [[lindex $loads 0] getInst]
  if { [llength $loads] != 1 || ![string match {sg13g2_buf_*} [[$buffer getMaster] getName]] } {
    utl::error FLW 961 "Port $name has no single input buffer"
  }
  return [$buffer findITerm X]
}

# scan_en to the lanes, behind a strong root buffer of its own
set scan_en_output [port_buffer_output scan_en]
lassign [[$scan_en_output getInst] getLocation] root_x root_y
set root_master [[ord::get_db] findMaster sg13g2_buf_16]
set root_net [odb::dbNet_create $block scan_en_lanes]
set root [chain_buffer scan_en_lanes_root $root_master $root_x [expr {$root_y - 2 * [$root_master getHeight]}] \
  [$scan_en_output getNet] $root_net]
lappend ::chain_nets $root_net
set lane_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "iona_lane" } {
    lappend lane_pins [$inst findITerm scan_en]
  }
}
chain_loads [$root findITerm X] $lane_pins scan_en_lanes

# Keep the repairs off the lanes' scan_en chains
foreach net $::chain_nets {
  $net setDoNotTouch 1
}

# scan_mode and the scan clocks to every load
foreach name {scan_mode scan_clk[0] scan_clk[1] scan_clk[2] scan_clk[3] scan_clk[4]} {
  set output [port_buffer_output $name]
  chain_loads $output [loads_behind [$output getNet]] [string map {[ _ ] {}} $name]
}

# Scan outputs from their gates or lane pins to the port buffers
foreach bterm [$block getBTerms] {
  if { ![string match {scan_out\[*\]} [$bterm getName]] } {
    continue
  }
  set port_buffer [[[$bterm getNet] getFirstOutput] getInst]
  if { ![string match {sg13g2_buf_*} [[$port_buffer getMaster] getName]] } {
    utl::error FLW 962 "Port [$bterm getName] has no output buffer"
  }
  set driver [[[$port_buffer findITerm A] getNet] getFirstOutput]
  while { [string match {sg13g2_buf_*} [[[$driver getInst] getMaster] getName]] } {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  chain_loads $driver [list [$port_buffer findITerm A]] [string map {[ _ ] {}} [$bterm getName]]
}
puts "Scan distribution: [llength $::chain_nets] nets built"
