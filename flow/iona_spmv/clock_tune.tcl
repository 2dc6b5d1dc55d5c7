# Clock tune on the routed wires
# Sourced by the repair stage's functional session (ECO_CLOCK_TCL), after the wires have been extracted as
# sign-off extracts them and taken off, and before any repair. The tree stage balances on placement parasitics,
# which overrate long wires against cells: at sign-off the earliest registers came out 0.23 ns earlier against the
# mean than at the tree, and the housekeeping registers, behind a chain of buffers with short wires, 0.33 ns later
# than the core registers of their phase in shift. Here the same steps run again on the extracted parasitics, and
# add cells only:
# 1. the phase trees' clk means at the slow corner (phase_balance.tcl, step 1);
# 2. in shift, every combiner of a phase, the housekeeping one included, up to the latest one's mean register
#    arrival, at its scan clock input (step 2);
# 3. the lanes' scan clock pins (step 3);
# 4. registers over 0.3 ns before the mean, behind delay buffers at their leaf (early_registers.tcl).
# Ahead of them, a delay cell at the root of each phase named in ECO_PHASE_ROOT_DELAY (pairs of phase and cell),
# between the port and its input buffer, which delays every register and lane pin of that phase alike.
# Steps 1 to 3 measure once and fill each gap with buffers of a nominal delay, since a net that an insertion
# touches is estimated from placement from then on, and a long one reads far slower than extracted. The new
# cells' names start with tune_.
set ::clock_tune_extracted 1
set ::clock_cell_prefix tune_

# Phase root delays
# In shift, phase 3 reaches its registers latest at both levels and phase 4 earliest, so the spacing from phase 3
# to phase 4 is the least of the five, while the spacing from phase 4 to phase 0 is the largest but one. A delay
# cell of about 0.59 ns at the slow corner and 0.25 ns at the fast one (sg13g2_dlygate4sd3_1 driving the input
# buffer) moves every phase 4 arrival later by that much, taking it from the spacing from 4 to 0. Only shift sees
# it: func and capture hold every scan_clk low.
proc tune_phase_root_delay { phase master } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  # insert_buffer appends a number to the name that it is given
  set name ${::clock_cell_prefix}phase${phase}_root_delay
  set port [$block findBTerm "scan_clk\[$phase\]"]
  if { $port eq "NULL" } {
    error "Phase root delay: no port scan_clk\[$phase\]"
  }
  set loads [[$port getNet] getITerms]
  if { [llength $loads] != 1 } {
    error "Phase root delay: scan_clk\[$phase\] drives [llength $loads] pins, not its input buffer alone"
  }
  set load [lindex $loads 0]
  set inst_name [[$load getInst] getName]
  if { [string match ${name}* $inst_name] } {
    puts "Phase root delay: $inst_name is in place already"
    return
  }
  set pin_name [[$load getMTerm] getName]
  lassign [$load getAvgXY] found x y
  if { !$found } {
    error "Phase root delay: $inst_name/$pin_name has no shape"
  }
  insert_buffer -buffer_cell $master -net [get_nets [[$port getNet] getName]] -load_pins [get_pins $inst_name/$pin_name] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $name -net_name ${name}_net
  puts "Phase root delay: $master in front of $inst_name/$pin_name on scan_clk\[$phase\]"
}
if { [info exists ::env(ECO_PHASE_ROOT_DELAY)] } {
  foreach { phase master } $::env(ECO_PHASE_ROOT_DELAY) {
    tune_phase_root_delay $phase $master
  }
  detailed_placement
}
source $::env(COMMON_DIR)/report_clock_tree.tcl
source $::env(TOP_DIR)/phase_balance.tcl
source $::env(TOP_DIR)/early_registers.tcl
unset ::clock_tune_extracted
set ::clock_cell_prefix ""
