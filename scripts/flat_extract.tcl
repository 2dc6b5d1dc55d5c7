# Netlist and parasitics for flat timing
read_db $::env(FLAT_ODB)
set design [[ord::get_db_block] getName]
puts "Flat extract: $design from $::env(FLAT_ODB)"

# Write the netlist with the antenna diodes
# The flow's netlist leaves the diodes out, though the extracted nets end on their pins, so keep every cell
# with a signal pin and drop only fill, decap and tap cells.
if {[info exists ::env(FLAT_NETLIST)]} {
  set dropped {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          set signal 1
        }
      }
      if {!$signal} {
        lappend dropped [$master getName]
      }
    }
  }
  file mkdir [file dirname $::env(FLAT_NETLIST)]
  write_verilog -remove_cells $dropped $::env(FLAT_NETLIST)
  puts "Flat extract: wrote $::env(FLAT_NETLIST), leaving out the [llength $dropped] masters without a signal pin"
}

# Extract the corner's parasitics
# Scale the nominal rules' capacitance as the lane's views do, up 12% for the slow corner and down 12% for
# the fast one, so that both levels carry the same corner.
if {[info exists ::env(FLAT_CORNER)]} {
  set corner $::env(FLAT_CORNER)
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  adjust_rc -cc_factor $scale -gndc_factor $scale
  file mkdir [file dirname $::env(FLAT_SPEF)]
  write_spef $::env(FLAT_SPEF)
  puts "Flat extract: wrote $::env(FLAT_SPEF), $corner corner, capacitance scaled by $scale"
}
