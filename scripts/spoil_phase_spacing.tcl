# Late phase 2 tree at the top

# Find the top's phase 2 clock root
set root ""
foreach cell [get_cells *u_clock.u_cell] {
  if {[get_full_name $cell] eq "g_phase\[2\].u_clock.u_cell"} {
    set root $cell
  }
}
if {$root eq ""} {
  error "no phase 2 clock root at the top"
}
set from [get_pins -of_objects $root -filter "lib_pin_name == A1"]
set to [get_pins -of_objects $root -filter "lib_pin_name == X"]

# Add 3 ns to its scan clock arc, as a delay cell after it would
sta::worst_slack_cmd max
set delay [expr {[[sta::vertex_worst_arrival_path_rf [lindex [$to vertices] 0] rise max] arrival] \
  - [[sta::vertex_worst_arrival_path_rf [lindex [$from vertices] 0] rise max] arrival]}]
set spoiled [expr {$delay * 1e9 + 3.0}]
set_assigned_delay -cell -from $from -to $to $spoiled
puts [format "Spoiled: %s from %s to %s takes %.3f ns in place of %.3f ns" [get_full_name $root] \
  [get_property $from lib_pin_name] [get_property $to lib_pin_name] $spoiled [expr {$delay * 1e9}]]
