# Lane port budgets on clk

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Broadcasts, slots and credits
# A top register reaches a lane pin register, and the top keeps 4.2 ns of the period.
set lane_inputs [get_ports {lane_id[*] xreq_* sreq_* ret_* slot_* part_credit}]
set_input_delay {*}$outside -max 4.2 $lane_inputs
set_input_delay {*}$outside -min 0.0 $lane_inputs

# Pops, retires, partial sums and terms
# A lane pin register reaches a top register, and the top keeps 4.2 ns of the period.
set lane_outputs [get_ports {xq_pop[*] sq_pop lane_retire part_valid part_data[*] term_valid term_value[*]}]
set_output_delay {*}$outside -max 4.2 $lane_outputs
set_output_delay {*}$outside -min 0.0 $lane_outputs

# x bank returns
# The data register beside each x bank drives its pin across the lane, so the lane keeps most of the period
# and the top keeps 3.0 ns to the return broadcast register above the lane.
set bank_outputs [get_ports {xret_valid[*] xret_data[*] xret_lane[*] xret_tag[*]}]
set_output_delay {*}$outside -max 3.0 $bank_outputs
set_output_delay {*}$outside -min 0.0 $bank_outputs

# Scan ports
set_input_delay -clock clk 0.0 [get_ports {scan_in[*]}]
set_output_delay -clock clk 0.0 [get_ports {scan_out[*]}]

# Bound the scan ports by half a core cycle, because on clk they carry no data: scan_en deselects
# the scan inputs and the tester reads scan_out only in shift.
set_max_delay -ignore_clock_latency 4.2 -from [get_ports {scan_in[*]}]
# Bound the scan outputs the same way, for the same reason.
set_max_delay -ignore_clock_latency 4.2 -to [get_ports {scan_out[*]}]
# Drop the hold checks of the scan inputs, for the same reason.
set_false_path -hold -from [get_ports {scan_in[*]}]
# Drop the hold checks of the scan outputs, for the same reason.
set_false_path -hold -to [get_ports {scan_out[*]}]
