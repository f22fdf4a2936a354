{
  "top": "noddy_clu",
  "files": [
    "rtl/clu_sync.sv",
    "rtl/clu_reset_sync.sv",
    "rtl/clu_clock_gate.sv",
    "rtl/clu_clock_mux.sv",
    "rtl/clu_sram_sp64x64.sv",
    "rtl/clu_sram_dp256x16.sv",
    "rtl/clu_sram_dp512x32.sv",
    "rtl/clu_parser.sv",
    "rtl/clu_line_buffer.sv",
    "rtl/clu_lane.sv",
    "rtl/clu_lanes.sv",
    "rtl/clu_linker_window.sv",
    "rtl/clu_linker_parent.sv",
    "rtl/clu_linker.sv",
    "rtl/clu_formatter_skid.sv",
    "rtl/clu_formatter_queue.sv",
    "rtl/clu_formatter.sv",
    "rtl/clu_mbist.sv",
    "rtl/clu_mbist_copy.sv",
    "rtl/clu_tap.sv",
    "rtl/noddy_clu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.696,
      "target_ns": 8.696
    },
    {
      "port": "tck",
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
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "noddy_clu_tb",
    "files": [
      "tb/noddy_clu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=scenes +seed=1",
      "+test=scenes +seed=2",
      "+test=backpressure",
      "+test=config",
      "+test=reset",
      "+test=mbist",
      "+test=mbist_fault +memory_fault=u_bank6:a:45:17:0,u_flag1:a:165:9:1,u_flag2:b:20:3:0,u_mask:a:300:30:1,u_parent:b:511:0:0",
      "+test=exhaustion",
      "+test=malformed",
      "+test=sparse",
      "+test=wall"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/clu_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/sdc/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_kpoint",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "ALFA-Pd: Hardware-assisted LiDAR Point Cloud Denoising"
    ]
  }
}
