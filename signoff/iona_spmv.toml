include = "signoff/iona_spmv.limits.toml"
design = "designs/iona_spmv.json"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "iona_lane"
lef = "build/flow/iona_lane/views/iona_lane.lef"
gds = "build/flow/iona_lane/views/iona_lane.gds"
lib = { slow = "build/flow/iona_lane/views/iona_lane_slow.lib", fast = "build/flow/iona_lane/views/iona_lane_fast.lib", typical = "build/flow/iona_lane/views/iona_lane_typ.lib" }
