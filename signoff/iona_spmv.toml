include = "signoff/iona_spmv.limits.toml"
design = "designs/iona_spmv.json"
patience = 3

[files]
synth = "build/flow/iona_spmv/results/ihp-sg13g2/iona_spmv/base/1_2_yosys.v"
odb = "build/flow/iona_spmv/results/ihp-sg13g2/iona_spmv/eco/6_final.odb"
gds = "build/flow/iona_spmv/results/ihp-sg13g2/iona_spmv/eco/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/sdc/iona_spmv_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/iona_spmv_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/iona_spmv_capture.sdc"]

# Memories
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Lane partition, hardened once and placed four times
[[macro]]
name = "iona_lane"
lef = "build/flow/iona_lane/views/iona_lane.lef"
gds = "build/flow/iona_lane/views/iona_lane.gds"
lib = { slow = "build/flow/iona_lane/views/iona_lane_slow.lib", fast = "build/flow/iona_lane/views/iona_lane_fast.lib", typical = "build/flow/iona_lane/views/iona_lane_typ.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement, with each scan_out gated by scan_mode"

# Supply taps on TopMetal2, three on the north edge and three on the south edge of each rail
[power]
sources.VDD = [["TopMetal2", 829.92, 6.0], ["TopMetal2", 2489.76, 6.0], ["TopMetal2", 4149.60, 6.0],
               ["TopMetal2", 829.92, 1536.24], ["TopMetal2", 2489.76, 1536.24], ["TopMetal2", 4149.60, 1536.24]]
sources.VSS = [["TopMetal2", 829.92, 22.0], ["TopMetal2", 2489.76, 22.0], ["TopMetal2", 4149.60, 22.0],
               ["TopMetal2", 829.92, 1520.24], ["TopMetal2", 2489.76, 1520.24], ["TopMetal2", 4149.60, 1520.24]]

# Outputs and inputs that the interface fixes
[[allow]]
what = "constant_output"
names = ["res_tkeep[0]", "res_tkeep[1]", "res_tkeep[2]", "res_tkeep[3]"]
reason = "every result beat carries its lower word, so the low four keep bits are always high"

[[allow]]
what = "unread_input"
names = ["host_data[56]", "host_data[57]", "host_data[58]"]
reason = "reserved bits of the operation word, which the unit ignores"

# Clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_if.hk_to_core_req_reg", "u_reg_if.core_to_hk_ack_reg"]
reason = "the register access's request and acknowledge toggles each cross in a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.hk_to_core_addr[*]_reg", "u_reg_if.hk_to_core_wdata[*]_reg", "u_reg_if.hk_to_core_we_reg"]
reason = "held by the housekeeping side from before its request toggle until the acknowledge returns; the core takes them on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.core_to_hk_rdata[*]_reg"]
reason = "held by the core from before its acknowledge toggle until the next request; the housekeeping side takes it on the synchronized toggle"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.stage1_reg", "u_hk_core_reset.stage1_reg", "u_hk_core_reset.stage2_reg"]
reason = "rst_n is sampled by the core's two-stage synchronizer, and its copy on the housekeeping side is set asynchronously and released through two hk_clk stages"

[[crossing]]
scheme = "reset"
from = ["hk_rst_n"]
to = ["u_hk_reset_sync.stage1_reg", "u_hk_reset_sync.stage2_reg"]
reason = "hk_rst_n clears its synchronizer asynchronously and is released through two hk_clk stages"

[[crossing]]
scheme = "other"
from = ["rst_n", "hk_rst_n"]
modes = ["capture", "shift"]
reason = "in scan mode the reset synchronizers and retiming registers are bypassed, so both resets reach the clear pins directly; the tester holds them steady while it pulses the clocks"

[[crossing]]
scheme = "other"
from = ["u_reg_if.*", "u_hk_core_reset.*"]
modes = ["capture", "shift"]
reason = "a capture pulses clk or hk_clk, never both, so a register that crosses between them is steady while the other side captures"

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
reason = "a lane's first chain flop takes its scan input only while scan_en is high, which functional use holds low"
