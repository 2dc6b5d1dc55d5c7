{
  "top": "iona_spmv",
  "files": [
    "rtl/iona_pkg.sv",
    "rtl/iona_clock_combine.sv",
    "rtl/iona_reset_retime.sv",
    "rtl/iona_sram_x.sv",
    "rtl/iona_sram_z.sv",
    "rtl/iona_bank_queue.sv",
    "rtl/iona_x_bank.sv",
    "rtl/iona_scatter_bank.sv",
    "rtl/iona_reorder.sv",
    "rtl/iona_mac.sv",
    "rtl/iona_partial_fifo.sv",
    "rtl/iona_lane_issue.sv",
    "rtl/iona_lane.sv",
    "rtl/iona_sync.sv",
    "rtl/iona_reset_sync.sv",
    "rtl/iona_hk_reset_sync.sv",
    "rtl/iona_hk_core_reset.sv",
    "rtl/iona_sram_q.sv",
    "rtl/iona_host_if.sv",
    "rtl/iona_extent_queue.sv",
    "rtl/iona_stream_in.sv",
    "rtl/iona_conflict.sv",
    "rtl/iona_request_xbar.sv",
    "rtl/iona_return_xbar.sv",
    "rtl/iona_scatter_merge.sv",
    "rtl/iona_row_reduce.sv",
    "rtl/iona_result_queue.sv",
    "rtl/iona_reg_if.sv",
    "rtl/iona_spmv.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.47,
      "target_ns": 8.47
    },
    {
      "port": "hk_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iona_spmv_tb",
    "files": [
      "tb/iona_spmv_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random_mac",
      "+test=ops",
      "+test=extents",
      "+test=scatter",
      "+test=errors",
      "+test=registers",
      "+test=core_reset",
      "+test=hk_reset",
      "+test=reg_reset",
      "+test=both_reset",
      "+test=random"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/iona_ref.py",
  "macros": [
    "iona_lane",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/iona_spmv/config.mk",
    "sdc": [
      "flow/sdc/iona_spmv_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_random_nz_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}