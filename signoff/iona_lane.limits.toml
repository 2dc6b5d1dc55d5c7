# Iona-SPMV lane partition: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# Twice the planned 15,000 instances, since synthesis settings alone move the count by half
cells = 30000

[limits]
# 7.5 mV of the shared 24 mV, at 1.25 times the scatter-add workload's power, checked at 1x: 7.5 / 1.25 / 1200
ir_drop_pct = 0.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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
name = ["scan_clk*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Outline at RTL freeze: 56% utilization gives 1,209.60 x 1,020.60 um
[[goal]]
figure = "die_area_um2"
max = 1234518
