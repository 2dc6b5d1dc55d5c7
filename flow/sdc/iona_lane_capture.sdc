# Lane partition, scan capture mode

# Find the common pieces beside this file, or beside the flow's SDC_FILE when the flow reads a copy of it.
set sdc_dir [file dirname [file normalize [info script]]]
if {![file exists $sdc_dir/iona_electrical.sdc]} {
  set sdc_dir [file dirname [file normalize $::env(SDC_FILE)]]
}

# Core clock
create_clock -name clk -period 8.47 [get_ports clk]

# Test controls
# Hold scan_mode high, as in every scan test.
set_case_analysis 1 [get_ports scan_mode]
# Hold every scan_clk low, because capture pulses arrive on clk alone.
set_case_analysis 0 [get_ports {scan_clk[*]}]

source $sdc_dir/iona_electrical.sdc
source $sdc_dir/iona_lane_ports.sdc

# Scan enable
# The tester's three-cycle window for scan_en is shared between the levels: the top takes 2.5 ns of it to
# bring scan_en from its port to this pin, counted against this lane's mean clock arrival, so the edge
# arrives here 18.5 ns after the lane's mean arrival and the lane keeps 6.91 ns for its own distribution.
set_input_delay {*}$outside -max 18.5 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]

# Give scan_en three core cycles for setup, because the tester holds scan_en steady for three clk cycles
# before each capture pulse.
set_multicycle_path -setup 3 -from [get_ports scan_en]
# Move its hold check back to the launch edge, for the same tester rule.
set_multicycle_path -hold 2 -from [get_ports scan_en]

# Core reset
# In scan mode rst_n bypasses the retiming register and clears the flops directly.
set_input_delay -clock clk 0.0 [get_ports rst_n]

# Bound the reset's spread through the lane to half a core cycle, because the tester drives rst_n
# asynchronously to clk in scan mode.
set_max_delay -ignore_clock_latency 4.2 -from [get_ports rst_n]
# Drop the hold check of that asynchronous reset, for the same reason.
set_false_path -hold -from [get_ports rst_n]
