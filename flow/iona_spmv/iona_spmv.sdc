# Top level constraints for the flow
source $::env(PROJECT_DIR)/flow/sdc/iona_spmv_func.sdc

# Keep slews short, so that repair buffers the long nets of the strip early. The kit's 2.5 ns limit
# lets a weak gate drive a wire across the strip, and sign-off keeps that limit.
set_max_transition 0.75 [current_design]

# Scan enable
# Time scan_en as in capture mode instead of holding it at 0, so that the flow buffers its net to every
# scan flop and clock gate, and repairs hold on the shift paths that the top's chains add.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core_side -max 16.0 [get_ports scan_en]
set_input_delay {*}$core_side -min 0.0 [get_ports scan_en]
# Give scan_en three core cycles for setup, because the tester holds it steady for three clk cycles
# before each capture pulse.
set_multicycle_path -setup 3 -from [get_ports scan_en]
# Move its hold check back to the launch edge, for the same tester rule.
set_multicycle_path -hold 2 -from [get_ports scan_en]
# Bound scan_en into the housekeeping flops by the same three core cycles, as in capture mode. It replaces
# the clk to hk_clk crossing bound on these paths.
set_max_delay -ignore_clock_latency 25.41 -from [get_ports scan_en] -to [get_clocks hk_clk]
