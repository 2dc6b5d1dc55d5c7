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
# Steps 1 to 3 measure once and fill each gap with buffers of a nominal delay, since a net that an insertion
# touches is estimated from placement from then on, and a long one reads far slower than extracted. The new
# cells' names start with tune_.
set ::clock_tune_extracted 1
set ::clock_cell_prefix tune_
source $::env(COMMON_DIR)/report_clock_tree.tcl
source $::env(TOP_DIR)/phase_balance.tcl
source $::env(TOP_DIR)/early_registers.tcl
unset ::clock_tune_extracted
set ::clock_cell_prefix ""
