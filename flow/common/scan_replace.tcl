# Scan flops
# Swap every flop for its scan twin before the power grid, since scan_replace stops on IHP once the grid exists.
set block [ord::get_db_block]
scan_replace

# Count the swap and stop on any flop left plain
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_sdf* $master] } {
    incr scan_flops
  } elseif { [string match sg13g2_df* $master] } {
    utl::error FLW 910 "Flop [$inst getName] ($master) has no scan twin"
  }
}
puts "Scan flops: $scan_flops"
