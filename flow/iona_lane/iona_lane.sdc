# Lane constraints for the flow
source $::env(PROJECT_DIR)/flow/sdc/iona_lane_func.sdc

# Scan enable
# Time scan_en as in capture mode instead of holding it at 0, so that the flow buffers its net to every
# scan flop, clock gate and memory enable, and repairs hold on the shift paths.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -max 16.0 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
# Give scan_en three core cycles for setup, because the tester holds it steady for three clk cycles
# before each capture pulse.
set_multicycle_path -setup 3 -from [get_ports scan_en]
# Move its hold check back to the launch edge, for the same tester rule.
set_multicycle_path -hold 2 -from [get_ports scan_en]

