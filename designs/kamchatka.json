{
  "top": "kamchatka",
  "files": [
    "rtl/kamchatka_pkg.sv",
    "rtl/kamchatka_clock_gate.sv",
    "rtl/kamchatka_reset_sync.sv",
    "rtl/kamchatka_sram_1024x64.sv",
    "rtl/kamchatka_cordic.sv",
    "rtl/kamchatka_cordic_stage.sv",
    "rtl/kamchatka_frame_store.sv",
    "rtl/kamchatka_geometry.sv",
    "rtl/kamchatka_interlock.sv",
    "rtl/kamchatka_lane_config.sv",
    "rtl/kamchatka_lane_feed.sv",
    "rtl/kamchatka_memory_test.sv",
    "rtl/kamchatka_output_fifo.sv",
    "rtl/kamchatka_output_merge.sv",
    "rtl/kamchatka_sequencer.sv",
    "rtl/kamchatka_stream_in.sv",
    "rtl/kamchatka_weight_lookup.sv",
    "rtl/kamchatka_weight_table.sv",
    "rtl/lane/kamchatka_lane.sv",
    "rtl/lane/kamchatka_lane_boost.sv",
    "rtl/lane/kamchatka_lane_divide.sv",
    "rtl/lane/kamchatka_lane_table.sv",
    "rtl/lane/kamchatka_lane_tap.sv",
    "rtl/kamchatka.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "spec": "doc/specification.rst",
  "model": "tb/kamchatka_model_pkg.sv",
  "platform": "ihp-sg13g2",
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "bench": {
    "top": "kamchatka_tb",
    "files": [
      "tb/kamchatka_model_pkg.sv",
      "tb/kamchatka_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=r4",
      "+test=r3",
      "+test=backpressure",
      "+test=r6",
      "+test=resets +seed=1",
      "+test=config_reset",
      "+test=swap",
      "+test=workload",
      "+test=frame_end",
      "+test=frame_end_rules",
      "+test=frame_end_alternate"
    ]
  },
  "macros": [
    "RM_IHPSG13_1P_1024x64_c2_bm_bist",
    "kamchatka_lane"
  ],
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/kamchatka/func.sdc"
    ]
  }
}