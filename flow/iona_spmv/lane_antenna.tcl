# Gate area behind the lane inputs
# The lane abstract has no antenna values, so the router's antenna repair sees no gate at a lane input and leaves
# the top's wire to the pin unchecked. Give each input of the lane master the gate area that stands behind it in
# the lane's routed database, less the lane's own wire at the kit's ratio of 200, and take 90% of that to cover
# the line ends and via pads that the kit's deck counts. The repair then breaks a long wire at the pin with a
# jumper, or adds a diode, as it does for any top gate.

# Take the lane's final database, or the one that ANTENNA_LANE_ODB names
set lane_odb $::env(PROJECT_DIR)/build/flow/iona_lane/results/ihp-sg13g2/iona_lane/eco/6_final.odb
if {[info exists ::env(ANTENNA_LANE_ODB)]} {
  set lane_odb $::env(ANTENNA_LANE_ODB)
}
if {![file exists $lane_odb]} {
  error "Antenna: no routed lane database at $lane_odb"
}

# Read the gate area of every cell input from the cell LEF
set cell_gate [dict create]
set lef [open $::env(SC_LEF)]
set macro ""
set pin ""
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} continue
  if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} continue
  if {[regexp {^\s*ANTENNAGATEAREA\s+([0-9.eE+-]+)} $line -> area]} {
    set key $macro/$pin
    if {![dict exists $cell_gate $key] || [dict get $cell_gate $key] < $area} {
      dict set cell_gate $key $area
    }
  }
}
close $lef

# Read the lane's routed database beside the top's
set lane_db [odb::dbDatabase_create]
odb::read_db $lane_db $lane_odb
set lane_block [[$lane_db getChip] getBlock]
set lane_dbu [$lane_block getDbUnitsPerMicron]
set lane_master [[ord::get_db] findMaster iona_lane]

# Set the gate area on each input of the lane master
set ratio_limit 200.0
set modelled 0
set skipped 0
set smallest 1e9
foreach bterm [$lane_block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
  set gate 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
    if {[dict exists $cell_gate $key]} {
      set gate [expr {$gate + [dict get $cell_gate $key]}]
    }
  }
  if {$gate == 0.0} continue

  # Add up the lane's wire on the net
  set metal 0.0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
        set layer [$decoder getLayer]
        set last {}
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set point [lrange [expr {$op == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
        if {$last ne {}} {
          set run [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
          set metal [expr {$metal + double($run) * [$layer getWidth] / ($lane_dbu * $lane_dbu)}]
        }
        set last $point
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
        set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
        set bottom [$via getBottomLayer]
        set layer [expr {[$layer getName] eq [$bottom getName] ? [$via getTopLayer] : $bottom}]
      }
    }
  }

  # Leave an input whose lane wire alone takes over 90% of the ratio to the lane's own protection. A gate area near
  # zero would ask for a diode on the pin's own layer that the repair cannot be sure to give.
  if {$metal / $gate > 0.9 * $ratio_limit} {
    incr skipped
    continue
  }
  set area [expr {0.9 * ($gate - $metal / $ratio_limit)}]
  set mterm [$lane_master findMTerm [$bterm getName]]
  if {$mterm eq "NULL"} {
    error "Antenna: the lane abstract has no pin [$bterm getName]"
  }
  [$mterm createDefaultAntennaModel] addGateAreaEntry $area
  set smallest [expr {min($smallest, $area)}]
  incr modelled
}
odb::dbDatabase_destroy $lane_db
puts [format "Antenna: gate area set on %d lane inputs (smallest %.4f um2), %d left to the lane" $modelled $smallest $skipped]
