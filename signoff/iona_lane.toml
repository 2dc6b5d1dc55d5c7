include = "signoff/iona_lane.limits.toml"
design = "designs/iona_lane.json"

[files]
synth = "build/flow/iona_lane/results/ihp-sg13g2/iona_lane/base/1_2_yosys.v"
odb = "build/flow/iona_lane/results/ihp-sg13g2/iona_lane/eco/6_final.odb"
gds = "build/flow/iona_lane/results/ihp-sg13g2/iona_lane/eco/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/sdc/iona_lane_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/iona_lane_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/iona_lane_capture.sdc"]

# Memories
[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The top's row-extent and result queues, simulated by the top's bench
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Port budgets of the partition, from the cross-boundary budget of each path
# (doc/plan.rst, "Lane port budgets")
[[timing.port]]
name = ["xret_*"]
modes = ["func", "capture"]
output_ns = [0.0, 3.0]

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
modes = ["func", "capture"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement, with each scan_out gated by scan_mode"

# Reset in the test modes
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture", "shift"]
reason = "in scan mode the reset retiming register is bypassed, so rst_n reaches the clear pins directly; the tester holds rst_n steady while it pulses the clocks"
