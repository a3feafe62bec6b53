{
  "top": "hog_detector",
  "files": [
    "rtl/hog_pkg.sv",
    "rtl/hog_sync.sv",
    "rtl/hog_reset_sync.sv",
    "rtl/hog_clock_gate.sv",
    "rtl/hog_sram_512x64.sv",
    "rtl/hog_sram_1024x64.sv",
    "rtl/hog_gradient.sv",
    "rtl/hog_cell_hist.sv",
    "rtl/hog_normalizer.sv",
    "rtl/hog_lane.sv",
    "rtl/hog_sequencer.sv",
    "rtl/hog_window_acc.sv",
    "rtl/hog_det_queue.sv",
    "rtl/hog_level_marker.sv",
    "rtl/hog_config.sv",
    "rtl/hog_ring_stop.sv",
    "rtl/hog_detector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "ring_clk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hog_detector_tb",
    "files": [
      "tb/hog_ring_monitor.sv",
      "tb/hog_detector_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=small",
      "+test=wide",
      "+test=tall",
      "+test=odd",
      "+test=gaps +seed=3",
      "+test=errors",
      "+test=refused",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=resets",
      "+test=status"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hog_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_1024x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_strip",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
