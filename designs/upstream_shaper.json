{
  "top": "upstream_shaper",
  "files": [
    "rtl/port_scheduler_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/cdc_fifo.sv",
    "rtl/sram_flow.sv",
    "rtl/sram_bins.sv",
    "rtl/sram_next.sv",
    "rtl/report_intake.sv",
    "rtl/flow_pipeline.sv",
    "rtl/bin_lists.sv",
    "rtl/decision_loop.sv",
    "rtl/shaper_link.sv",
    "rtl/grant_former.sv",
    "rtl/config_target.sv",
    "rtl/port_scheduler.sv",
    "rtl/sram_groups.sv",
    "rtl/frame_timer.sv",
    "rtl/config_decoder.sv",
    "rtl/group_shaper.sv",
    "rtl/port_link.sv",
    "rtl/upstream_shaper.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "clk_pon",
      "period_ns": 6.43,
      "target_ns": 6.43
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_pon_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "upstream_shaper_tb",
    "files": [
      "model/shaper_model_pkg.sv",
      "tb/upstream_shaper_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=config",
      "+test=reset_core",
      "+test=reset_pon",
      "+test=defer",
      "+test=one_bin",
      "+test=meetings",
      "+test=stop",
      "+test=idle_refill +idle_cycles=1000",
      "+test=steady",
      "+test=bucket_room"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/shaper_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "port_scheduler"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/upstream_shaper/config.tcl",
    "sdc": [
      "constraints/upstream_shaper.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
