# Shift activity read-back

# Load the libraries and the final database
foreach library $::env(ACTIVITY_LIBS) {
  read_liberty $library
}
read_db $::env(ACTIVITY_ODB)

# Define the shift phases, since read_vcd needs clocks
foreach phase {0 1 2 3 4} {
  set rise [expr {8 * $phase}]
  create_clock -name scan_clk$phase -period 40.0 -waveform [list $rise [expr {$rise + 20}]] [get_ports "scan_clk\[$phase\]"]
}

# Read the recording as the shift-mode IR analysis will
puts "read_vcd -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY_VCD)"
read_vcd -scope $::env(ACTIVITY_SCOPE) $::env(ACTIVITY_VCD)
report_activity_annotation

# Count the pins that got no activity
# Skip the antenna diodes, which the router adds and the Verilog netlist leaves out.
set annotated 0
set missing 0
set diodes 0
foreach pin [get_pins -hierarchical *] {
  if {[string match sg13g2_antenna* [get_property [get_cells -of_objects $pin] ref_name]]} {
    incr diodes
  } elseif {[lindex [get_property $pin activity] 2] eq "vcd"} {
    incr annotated
  } else {
    incr missing
  }
}
set share [expr {100.0 * $annotated / ($annotated + $missing)}]
puts [format "activity: %d of %d instance pins annotated (%.2f%%), %d antenna diode pins left out" \
  $annotated [expr {$annotated + $missing}] $share $diodes]

# A shift clock pin toggles twice per 40 ns period, which tells whether the window was read in full
set clock_pin [get_pins $::env(ACTIVITY_CLOCK_PIN)]
set density [lindex [get_property $clock_pin activity] 0]
puts [format "activity: %s toggles %.4g times per second, a 40 ns shift clock gives 5e+07" [get_full_name $clock_pin] $density]

if {$share < 99.0} {
  puts "activity: ERROR fewer than 99% of the instance pins are annotated"
  exit 1
}
if {abs($density - 5e7) > 5e5} {
  puts "activity: ERROR the shift clock's toggle rate is off, so the window is misread"
  exit 1
}
puts "activity: PASS"
