# Net names apart from instance names
# The repeater chains of the top's scan controls and clock leaves gave each new net its buffer's name. A
# Verilog netlist cannot declare a net and an instance under one name (Icarus stops), so each such net is
# renamed with a _net suffix before the final netlist is written.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] eq "NULL" } {
    continue
  }
  set new "${name}_net"
  if { [$block findNet $new] ne "NULL" } {
    utl::error FLW 963 "Net $new exists already"
  }
  $net rename $new
  incr renamed
}
puts "Net names: $renamed nets renamed"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
