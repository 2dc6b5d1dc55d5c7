# Iona-SPMV top level: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# Twice the planned 12,000 instances of the top's own logic, since synthesis settings alone move the count by half
cells = 24000

[limits]
# 16.5 mV of the shared 24 mV, at 1.25 times the scatter-add workload's power, checked at 1x: 16.5 / 1.25 / 1200
ir_drop_pct = 1.1

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[power]
# Sustained scatter-add alone: the window from the first to the last SCATTER beat of the workload run
workload = "test=workload"
from_ns = "stream_start_ns"
to_ns = "stream_end_ns"

[[timing.clock]]
name = ["clk"]
modes = ["func", "capture"]
period_ns = 8.47
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["hk_clk"]
modes = ["func", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["scan_clk*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["nz_*"]
modes = ["func", "capture"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["res_*"]
modes = ["func", "capture"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["host_*"]
modes = ["func", "capture"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["reg_*"]
modes = ["func", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_en"]
modes = ["capture"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_random_nz_per_kcycle"
min = 3200
