# Top level, scan capture mode

# Find the common pieces beside this file, or beside the flow's SDC_FILE when the flow reads a copy of it.
set sdc_dir [file dirname [file normalize [info script]]]
if {![file exists $sdc_dir/iona_electrical.sdc]} {
  set sdc_dir [file dirname [file normalize $::env(SDC_FILE)]]
}

# Core and housekeeping clocks
create_clock -name clk -period 8.47 [get_ports clk]
create_clock -name hk_clk -period 40.0 [get_ports hk_clk]

# Test controls
# Hold scan_mode high, as in every scan test.
set_case_analysis 1 [get_ports scan_mode]
# Hold every scan_clk low, because capture pulses arrive on clk and hk_clk alone.
set_case_analysis 0 [get_ports {scan_clk[*]}]

source $sdc_dir/iona_electrical.sdc
source $sdc_dir/iona_spmv_ports.sdc

# Scan enable
set_input_delay {*}$core_side -max 16.0 [get_ports scan_en]
set_input_delay {*}$core_side -min 0.0 [get_ports scan_en]

# Give scan_en three core cycles for setup, because the tester holds scan_en steady for three clk cycles
# before each capture pulse.
set_multicycle_path -setup 3 -from [get_ports scan_en]
# Move its hold check back to the launch edge, for the same tester rule.
set_multicycle_path -hold 2 -from [get_ports scan_en]

# Bound scan_en into the housekeeping flops by the same three core cycles, because the tester's rule
# holds for an hk_clk capture pulse too. It replaces the clk to hk_clk crossing bound on these paths.
set_max_delay -ignore_clock_latency 25.41 -from [get_ports scan_en] -to [get_clocks hk_clk]
