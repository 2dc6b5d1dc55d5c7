# Top port budgets on clk and hk_clk

source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]
set housekeeping_side [at_mean_arrival hk_clk]

# Nonzero stream
set stream_inputs [get_ports {nz_tvalid nz_tdata[*] nz_tlast}]
set_input_delay {*}$core_side -max 3.4 $stream_inputs
set_input_delay {*}$core_side -min 0.0 $stream_inputs
set_output_delay {*}$core_side -max 3.4 [get_ports nz_tready]
set_output_delay {*}$core_side -min 0.0 [get_ports nz_tready]

# Result stream
set result_outputs [get_ports {res_tvalid res_tdata[*] res_tkeep[*] res_tlast}]
set_output_delay {*}$core_side -max 3.8 $result_outputs
set_output_delay {*}$core_side -min 0.0 $result_outputs
set_input_delay {*}$core_side -max 3.8 [get_ports res_tready]
set_input_delay {*}$core_side -min 0.0 [get_ports res_tready]

# Host port
set host_inputs [get_ports {host_valid host_data[*]}]
set_input_delay {*}$core_side -max 4.2 $host_inputs
set_input_delay {*}$core_side -min 0.0 $host_inputs
set_output_delay {*}$core_side -max 4.2 [get_ports host_ready]
set_output_delay {*}$core_side -min 0.0 [get_ports host_ready]

# Register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$housekeeping_side -max 16.0 $register_inputs
set_input_delay {*}$housekeeping_side -min 0.0 $register_inputs
set_output_delay {*}$housekeeping_side -max 16.0 $register_outputs
set_output_delay {*}$housekeeping_side -min 0.0 $register_outputs

# Scan ports
set_input_delay -clock clk 0.0 [get_ports {scan_in[*]}]
set_output_delay -clock clk 0.0 [get_ports {scan_out[*]}]

# Bound the scan ports by a core cycle, because on clk they carry no data: scan_en deselects the scan
# inputs and the tester reads scan_out only in shift.
set_max_delay -ignore_clock_latency 8.47 -from [get_ports {scan_in[*]}]
# Bound the scan outputs the same way, for the same reason.
set_max_delay -ignore_clock_latency 8.47 -to [get_ports {scan_out[*]}]
# Drop the hold checks of the scan inputs, for the same reason.
set_false_path -hold -from [get_ports {scan_in[*]}]
# Drop the hold checks of the scan outputs, for the same reason.
set_false_path -hold -to [get_ports {scan_out[*]}]

# Resets
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock hk_clk 0.0 [get_ports hk_rst_n]

# Bound each reset's spread over the die to one core cycle, because rst_n and hk_rst_n are asserted
# asynchronously and released through synchronizers, or act directly on the flops in scan mode.
set_max_delay -ignore_clock_latency 8.47 -from [get_ports {rst_n hk_rst_n}]
# Drop the hold checks of the asynchronous resets, for the same reason.
set_false_path -hold -from [get_ports {rst_n hk_rst_n}]

# Clock domain crossings
# Bound every path between clk and hk_clk to one core cycle, because the register port's request and
# acknowledge pass two-stage synchronizers while its address and data stand still.
set_max_delay -ignore_clock_latency 8.47 -from [get_clocks clk] -to [get_clocks hk_clk]
# Bound the return direction the same way, for the same reason.
set_max_delay -ignore_clock_latency 8.47 -from [get_clocks hk_clk] -to [get_clocks clk]
# Drop hold across the crossing, since the synchronizers settle the sampled value.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hk_clk]
# Drop hold in the return direction, for the same reason.
set_false_path -hold -from [get_clocks hk_clk] -to [get_clocks clk]
