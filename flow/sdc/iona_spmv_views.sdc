# Top level, clocks for its timing views

# Core, housekeeping and shift phase clocks together, with the test controls left free, so that one view
# carries the arcs of every mode and the chip picks them by its own case analysis.
create_clock -name clk -period 8.47 [get_ports clk]
create_clock -name hk_clk -period 40.0 [get_ports hk_clk]
foreach phase {0 1 2 3 4} {
  set rise [expr {8 * $phase}]
  create_clock -name scan_clk$phase -period 40.0 -waveform [list $rise [expr {$rise + 20}]] [get_ports "scan_clk\[$phase\]"]
}

# Output loads
set_load 0.020 [all_outputs]
