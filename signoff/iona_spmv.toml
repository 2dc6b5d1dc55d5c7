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
               ["TopMetal2", 829.92, 1570.26], ["TopMetal2", 2489.76, 1570.26], ["TopMetal2", 4149.60, 1570.26]]
sources.VSS = [["TopMetal2", 829.92, 22.0], ["TopMetal2", 2489.76, 22.0], ["TopMetal2", 4149.60, 22.0],
               ["TopMetal2", 829.92, 1554.26], ["TopMetal2", 2489.76, 1554.26], ["TopMetal2", 4149.60, 1554.26]]
