# Lane partition, scan shift mode

# Find the common pieces beside this file, or beside the flow's SDC_FILE when the flow reads a copy of it.
set sdc_dir [file dirname [file normalize [info script]]]
if {![file exists $sdc_dir/iona_electrical.sdc]} {
  set sdc_dir [file dirname [file normalize $::env(SDC_FILE)]]
}

# Shift phase clocks
# The phases rise 8 ns apart in a 40 ns period.
foreach phase {0 1 2 3 4} {
  set rise [expr {8 * $phase}]
  create_clock -name scan_clk$phase -period 40.0 -waveform [list $rise [expr {$rise + 20}]] [get_ports "scan_clk\[$phase\]"]
}

# Test controls
# Hold scan_mode high, as in every scan test.
set_case_analysis 1 [get_ports scan_mode]
# Hold scan_en high, so that every scan flop takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]
# Hold clk low, because the tester stops it while shifting, so that each phase clock is its scan_clk alone.
set_case_analysis 0 [get_ports clk]

source $sdc_dir/iona_electrical.sdc
source /opt/signoff/sdc.tcl

# Scan chains
# Each chain shifts its phase 4 flops first and its phase 0 flops last.
set first_phase [at_mean_arrival scan_clk4]
set_input_delay {*}$first_phase -max 16.0 [get_ports {scan_in[*]}]
set_input_delay {*}$first_phase -min 0.0 [get_ports {scan_in[*]}]
set last_phase [at_mean_arrival scan_clk0]
set_output_delay {*}$last_phase -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$last_phase -min 0.0 [get_ports {scan_out[*]}]

# Functional ports and core reset
set functional_inputs [get_ports {rst_n lane_id[*] xreq_* sreq_* ret_* slot_* part_credit}]
set functional_outputs [get_ports {xq_pop[*] sq_pop lane_retire part_valid part_data[*] term_valid term_value[*] xret_*}]
set_input_delay -clock scan_clk0 0.0 $functional_inputs
set_output_delay -clock scan_clk0 0.0 $functional_outputs

# Bound the functional inputs by a shift period, because in shift each of them ends on a D input that scan_en
# deselects, and rst_n, which bypasses the retiming register, is driven asynchronously by the tester.
set_max_delay -ignore_clock_latency 40.0 -from $functional_inputs
# Bound the functional outputs by a shift period, because they end on D inputs of the top's flops, which
# scan_en deselects.
set_max_delay -ignore_clock_latency 40.0 -to $functional_outputs
# Drop the hold checks of the functional inputs, for the same reason.
set_false_path -hold -from $functional_inputs
# Drop the hold checks of the functional outputs, for the same reason.
set_false_path -hold -to $functional_outputs

# Phase crossings
source $sdc_dir/iona_shift_cut.sdc
