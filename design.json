{
  "top": "muon_refit",
  "files": [
    "rtl/ahb_registers.sv",
    "rtl/ahb_slave.sv",
    "rtl/bist_tdr.sv",
    "rtl/bit_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/core_registers.sv",
    "rtl/jtag_tap.sv",
    "rtl/lane_align.sv",
    "rtl/lane_bist.sv",
    "rtl/lane_fit.sv",
    "rtl/lane_momentum.sv",
    "rtl/lane_window.sv",
    "rtl/link_receiver.sv",
    "rtl/muon_refit.sv",
    "rtl/output_formatter.sv",
    "rtl/refit_lane.sv",
    "rtl/reset_sync.sv",
    "rtl/sib.sv",
    "rtl/slot_distributor.sv",
    "rtl/table_256x32.sv",
    "rtl/table_256x64.sv",
    "rtl/table_64x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.0,
      "target_ns": 7.0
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
      "model/refit_model_pkg.sv",
      "tb/bench_pkg.sv",
      "tb/lane_scoreboard.sv",
      "tb/ahb_master.sv",
      "tb/jtag_host.sv",
      "tb/muon_refit_tb.sv"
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
      "+test=bist"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/refit_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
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
