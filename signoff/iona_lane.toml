include = "signoff/iona_lane.limits.toml"
design = "designs/iona_lane.json"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The top's row-extent and result queues, simulated by the top's bench
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
