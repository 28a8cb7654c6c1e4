{
  "top": "ulc_lane",
  "files": [
    "rtl/ulc_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/lane_ingress.sv",
    "rtl/lane_buffer.sv",
    "rtl/lane_divider.sv",
    "rtl/lane_squarer.sv",
    "rtl/lane_refgen.sv",
    "rtl/lane_estimator.sv",
    "rtl/lane_stats.sv",
    "rtl/ulc_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ulc_tb",
    "files": [
      "rtl/scan_lockup.sv",
      "rtl/sync_cell.sv",
      "rtl/reset_sync.sv",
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
      "rtl/ulc.sv",
      "tb/ulc_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/vectors"
    ],
    "seconds": 40,
    "instance": "dut.u_lane0",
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
      "+test=lte_wide"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ulc_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/settings.tcl",
    "sdc": [
      "constraints/ulc_lane.sdc"
    ]
  },
  "goal": {
    "figure": "utilisation_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
