# Phase crossings in shift

# Return the phases whose clocks reach the setup checks of a pin
proc capture_phases {pin} {
  set phases {}
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ne "setup"} continue
    foreach clock [get_property [$edge from_pin] clocks] {
      if {[regexp {^scan_clk(\d)$} [get_name $clock] -> phase]} {
        lappend phases $phase
      }
    }
  }
  $edges finish
  return [lsort -unique $phases]
}

# Functional inputs of the scan flops, clock gates, memories and hardened partitions
set scan_flops [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdf*"]
set functional_pins [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]

set clock_gates [get_cells -hierarchical -filter "ref_name =~ sg13g2_slgcp*"]
set functional_pins [concat $functional_pins [get_pins -of_objects $clock_gates -filter "lib_pin_name == GATE"]]

# A lane copy counts only as a leaf cell. In a flat session it is a module, whose pins have no timing checks.
set macros {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_* || ref_name == iona_lane"] {
  if {![get_property $cell is_hierarchical]} {
    lappend macros $cell
  }
}
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
  set name [get_property $pin lib_pin_name]
  if {![string match *CLK* $name] && ![string match scan_* $name] && $name ne "rst_n"} {
    lappend functional_pins $pin
  }
}

# Sort them by the phase that captures them
foreach phase {0 1 2 3 4} {
  set captured($phase) {}
}
foreach pin $functional_pins {
  foreach phase [capture_phases $pin] {
    lappend captured($phase) $pin
  }
}

# Relax functional paths between different phase clocks to one shift period. With scan_en high every scan flop
# takes its scan input, every clock gate is open and every memory is disabled, so no functional value crosses
# between phase groups on these pins. Paths within one phase and every scan path keep their checks.
foreach phase {0 1 2 3 4} {
  if {![llength $captured($phase)]} continue
  set others {}
  foreach launch {0 1 2 3 4} {
    if {$launch != $phase} {
      lappend others scan_clk$launch
    }
  }
  # Bound the crossings into phase $phase by a shift period, because scan_en deselects the functional inputs.
  set_max_delay -ignore_clock_latency 40.0 -from [get_clocks $others] -to $captured($phase)
  # Drop their hold checks, for the same reason.
  set_false_path -hold -from [get_clocks $others] -to $captured($phase)
}
