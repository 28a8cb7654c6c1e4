{
  "top": "ulc",
  "files": [
    "rtl/ulc_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/scan_lockup.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/lane_ingress.sv",
    "rtl/lane_buffer.sv",
    "rtl/lane_divider.sv",
    "rtl/lane_squarer.sv",
    "rtl/lane_refgen.sv",
    "rtl/lane_estimator.sv",
    "rtl/lane_stats.sv",
    "rtl/ulc_lane.sv",
    "rtl/ulc_apb.sv",
    "rtl/ulc_timing.sv",
    "rtl/ulc_alloc.sv",
    "rtl/ulc_booth_recode.sv",
    "rtl/ulc_booth_rows.sv",
    "rtl/ulc_weight_mul.sv",
    "rtl/ulc_select.sv",
    "rtl/ulc_sched.sv",
    "rtl/ulc_combine.sv",
    "rtl/ulc_compress.sv",
    "rtl/ulc_egress.sv",
    "rtl/ulc_spine.sv",
    "rtl/ulc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ulc_tb",
    "files": [
      "tb/ulc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lte",
      "+test=backpressure",
      "+test=apb",
      "+test=reset_each",
      "+test=reset_min",
      "+test=few_lanes",
      "+test=skew",
      "+test=dmrs",
      "+test=late_lane",
      "+test=lte_wide",
      "+test=single"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ulc_model.py",
  "macros": [
    "ulc_lane",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": [
      "constraints/ulc.sdc"
    ]
  },
  "goal": {
    "figure": "bench_du_re_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
