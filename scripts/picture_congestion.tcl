# Global-route congestion map

# Read the global-route database, which must hold the router's guides and gcell usage
puts "Congestion: reading $::env(CONGESTION_ODB)"
read_db $::env(CONGESTION_ODB)
set block [ord::get_db_block]
if {[$block getGCellGrid] eq "NULL"} {
  error "Congestion: $::env(CONGESTION_ODB) has no gcell grid, so it was not global-routed"
}
set guided 0
foreach net [$block getNets] {
  if {[llength [$net getGuides]] > 0} {
    set guided 1
    break
  }
}
if {!$guided} {
  error "Congestion: $::env(CONGESTION_ODB) has no route guides"
}

# Dump the routing heat map over every layer and both directions
# The map is computed once with the options it has then, so rebuild it after setting them.
gui::set_heatmap Routing Layer All
gui::set_heatmap Routing Direction All
gui::set_heatmap Routing Type Congestion
gui::set_heatmap Routing rebuild
puts "Congestion: writing $::env(CONGESTION_CSV)"
gui::dump_heatmap Routing $::env(CONGESTION_CSV)
