{
  "top": "muon_refit",
  "files": [
    "build/reset_crossing/src/rtl/ahb_registers.sv",
    "build/reset_crossing/src/rtl/ahb_slave.sv",
    "build/reset_crossing/src/rtl/bist_tdr.sv",
    "build/reset_crossing/src/rtl/bit_sync.sv",
    "build/reset_crossing/src/rtl/clock_gate.sv",
    "build/reset_crossing/src/rtl/core_registers.sv",
    "build/reset_crossing/src/rtl/jtag_tap.sv",
    "build/reset_crossing/src/rtl/lane_align.sv",
    "build/reset_crossing/src/rtl/lane_bist.sv",
    "build/reset_crossing/src/rtl/lane_fit.sv",
    "build/reset_crossing/src/rtl/lane_momentum.sv",
    "build/reset_crossing/src/rtl/lane_window.sv",
    "build/reset_crossing/src/rtl/link_receiver.sv",
    "build/reset_crossing/src/rtl/muon_refit.sv",
    "build/reset_crossing/src/rtl/output_formatter.sv",
    "build/reset_crossing/src/rtl/refit_lane.sv",
    "build/reset_crossing/src/rtl/reset_sync.sv",
    "build/reset_crossing/src/rtl/sib.sv",
    "build/reset_crossing/src/rtl/slot_distributor.sv",
    "build/reset_crossing/src/rtl/table_256x32.sv",
    "build/reset_crossing/src/rtl/table_256x64.sv",
    "build/reset_crossing/src/rtl/table_64x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.237,
      "target_ns": 6.237
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "jtag_tck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "muon_refit_tb",
    "files": [
      "build/reset_crossing/src/model/refit_model_pkg.sv",
      "build/reset_crossing/src/tb/bench_pkg.sv",
      "build/reset_crossing/src/tb/lane_scoreboard.sv",
      "build/reset_crossing/src/tb/ahb_master.sv",
      "build/reset_crossing/src/tb/jtag_host.sv",
      "build/reset_crossing/src/tb/muon_refit_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=extremes",
      "+test=tables",
      "+test=errors",
      "+test=resets",
      "+test=beamspot",
      "+test=bist",
      "+test=mask",
      "+test=mask_traffic",
      "+test=mask_resets",
      "+test=mask_sustained"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/reset_crossing/src/model/refit_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "grade_160/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_candidates_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
