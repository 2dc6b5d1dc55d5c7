# Top level, functional mode

# Find the common pieces beside this file, or beside the flow's SDC_FILE when the flow reads a copy of it.
set sdc_dir [file dirname [file normalize [info script]]]
if {![file exists $sdc_dir/iona_electrical.sdc]} {
  set sdc_dir [file dirname [file normalize $::env(SDC_FILE)]]
}

# Core and housekeeping clocks
create_clock -name clk -period 8.47 [get_ports clk]
create_clock -name hk_clk -period 40.0 [get_ports hk_clk]

# Test controls
# Hold scan_mode low, as in functional use, so that every phase clock is clk or hk_clk.
set_case_analysis 0 [get_ports scan_mode]
# Hold scan_en low, as in functional use, so that every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]
# Hold every scan_clk low, as in functional use, since the tester drives them in scan mode only.
set_case_analysis 0 [get_ports {scan_clk[*]}]

source $sdc_dir/iona_electrical.sdc
source $sdc_dir/iona_spmv_ports.sdc
