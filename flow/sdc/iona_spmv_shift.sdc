# Top level, scan shift mode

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
# Hold hk_clk low, for the same reason.
set_case_analysis 0 [get_ports hk_clk]

source $sdc_dir/iona_electrical.sdc
source /opt/signoff/sdc.tcl

# Scan chains
# Each chain shifts its phase 4 flops first and its phase 0 flops last, in both levels.
set first_phase [at_mean_arrival scan_clk4]
set_input_delay {*}$first_phase -max 16.0 [get_ports {scan_in[*]}]
set_input_delay {*}$first_phase -min 0.0 [get_ports {scan_in[*]}]
set last_phase [at_mean_arrival scan_clk0]
set_output_delay {*}$last_phase -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$last_phase -min 0.0 [get_ports {scan_out[*]}]

# Functional ports and resets
set functional_inputs [get_ports {rst_n hk_rst_n nz_tvalid nz_tdata[*] nz_tlast res_tready host_valid host_data[*] reg_req reg_we reg_addr[*] reg_wdata[*]}]
set functional_outputs [get_ports {nz_tready res_tvalid res_tdata[*] res_tkeep[*] res_tlast host_ready reg_ack reg_rdata[*]}]
set_input_delay -clock scan_clk0 0.0 $functional_inputs
set_output_delay -clock scan_clk0 0.0 $functional_outputs

# Bound the functional inputs by a shift period, because in shift each of them ends on a D input that scan_en
# deselects, and the resets, which bypass their synchronizers, are driven asynchronously by the tester.
set_max_delay -ignore_clock_latency 40.0 -from $functional_inputs
# Bound the functional outputs by a shift period, because the tester strobes only scan_out while shifting.
set_max_delay -ignore_clock_latency 40.0 -to $functional_outputs
# Drop the hold checks of the functional inputs, for the same reason.
set_false_path -hold -from $functional_inputs
# Drop the hold checks of the functional outputs, for the same reason.
set_false_path -hold -to $functional_outputs

# Phase crossings
source $sdc_dir/iona_shift_cut.sdc
