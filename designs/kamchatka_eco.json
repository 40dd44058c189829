{
  "top": "kamchatka",
  "files": [
    "build/kamchatka_eco/src/rtl/kamchatka_pkg.sv",
    "build/kamchatka_eco/src/rtl/kamchatka_clock_gate.sv",
    "build/kamchatka_eco/src/rtl/kamchatka_reset_sync.sv",
    "build/kamchatka_eco/src/rtl/kamchatka_sram_1024x64.sv",
    "build/kamchatka_eco/src/rtl/kamchatka_cordic.sv",
    "build/kamchatka_eco/src/rtl/kamchatka_cordic_stage.sv",
    "build/kamchatka_eco/src/rtl/kamchatka_frame_store.sv",
    "build/kamchatka_eco/src/rtl/kamchatka_geometry.sv",
    "build/kamchatka_eco/src/rtl/kamchatka_interlock.sv",
    "build/kamchatka_eco/src/rtl/kamchatka_lane_config.sv",
    "build/kamchatka_eco/src/rtl/kamchatka_lane_feed.sv",
    "build/kamchatka_eco/src/rtl/kamchatka_output_fifo.sv",
    "build/kamchatka_eco/src/rtl/kamchatka_output_merge.sv",
    "build/kamchatka_eco/src/rtl/kamchatka_sequencer.sv",
    "build/kamchatka_eco/src/rtl/kamchatka_stream_in.sv",
    "build/kamchatka_eco/src/rtl/kamchatka_weight_lookup.sv",
    "build/kamchatka_eco/src/rtl/kamchatka_weight_table.sv",
    "build/kamchatka_eco/src/rtl/lane/kamchatka_lane.sv",
    "build/kamchatka_eco/src/rtl/lane/kamchatka_lane_boost.sv",
    "build/kamchatka_eco/src/rtl/lane/kamchatka_lane_divide.sv",
    "build/kamchatka_eco/src/rtl/lane/kamchatka_lane_table.sv",
    "build/kamchatka_eco/src/rtl/lane/kamchatka_lane_tap.sv",
    "build/kamchatka_eco/src/rtl/kamchatka.sv"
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
  "model": "build/kamchatka_eco/src/tb/kamchatka_model_pkg.sv",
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
      "build/kamchatka_eco/src/tb/kamchatka_model_pkg.sv",
      "build/kamchatka_eco/src/tb/kamchatka_tb.sv"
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
