# Lane constraints for the flow
source $::env(PROJECT_DIR)/flow/sdc/iona_lane_func.sdc

# Scan enable
# Time scan_en as in capture mode instead of holding it at 0, so that the flow buffers its net to every
# scan flop, clock gate and memory enable, and repairs hold on the shift paths.
unset_case_analysis [get_ports scan_en]
# The tester's three-cycle window for scan_en is shared between the levels: the top takes 2.5 ns of it to
# bring scan_en from its port to this pin, counted against this lane's mean clock arrival, so the edge
# arrives here 18.5 ns after the lane's mean arrival and the lane keeps 6.91 ns for its own distribution.
set_input_delay {*}$outside -max 18.5 [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
# Give scan_en three core cycles for setup, because the tester holds it steady for three clk cycles
# before each capture pulse.
set_multicycle_path -setup 3 -from [get_ports scan_en]
# Move its hold check back to the launch edge, for the same tester rule.
set_multicycle_path -hold 2 -from [get_ports scan_en]

# Scan mode
# Leave scan_mode free as well, so that the flow times rst_n through the scan bypass of the reset retiming
# register to every clear pin. Against clk, with the functional input delay of 4.2 ns, uncertainty and derates,
# that recovery check read 0.5 ns stricter than the 4.2 ns bound of capture mode on the same path, and hold
# repair keeps its delay cells off the shared rst_n net.
unset_case_analysis [get_ports scan_mode]
set_input_delay -clock clk 0.0 [get_ports scan_mode]
# Drop the paths that start at scan_mode itself, because every mode holds it constant.
set_false_path -from [get_ports scan_mode]

# Scan inputs
# Restore the hold check of each chain's first flop, which shift mode makes against the mean arrival of its
# phase clock. The port constraints drop it for functional timing, so the flow would never repair it.
unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
