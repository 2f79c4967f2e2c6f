{
  "top": "dpd_engine",
  "files": [
    "rtl/dpd_apb_bridge.v",
    "rtl/dpd_census5.v",
    "rtl/dpd_census7.v",
    "rtl/dpd_clock_gate.v",
    "rtl/dpd_coarse_box.v",
    "rtl/dpd_coarse_cost.v",
    "rtl/dpd_coarse_rows.v",
    "rtl/dpd_core_reset.v",
    "rtl/dpd_engine.v",
    "rtl/dpd_filter.v",
    "rtl/dpd_fine_cost.v",
    "rtl/dpd_fine_lines.v",
    "rtl/dpd_half_lines.v",
    "rtl/dpd_intake.v",
    "rtl/dpd_intake_lag.v",
    "rtl/dpd_intake_pass.v",
    "rtl/dpd_output.v",
    "rtl/dpd_regs.v",
    "rtl/dpd_reset_sync.v",
    "rtl/dpd_select.v",
    "rtl/dpd_sgm.v",
    "rtl/dpd_sgm_lane.v",
    "rtl/dpd_sgm_lane_pair.v",
    "rtl/dpd_sgm_min_tree.v",
    "rtl/dpd_sram_256x128.v",
    "rtl/dpd_sram_256x32.v",
    "rtl/dpd_sram_256x64.v",
    "rtl/dpd_sync.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6896,
      "target_ns": 0.6896
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "dpd_tb",
    "files": [
      "tb/models/ICGx1_ASAP7_75t_L.v",
      "tb/dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=2",
      "+test=heights",
      "+test=flush",
      "+test=core_reset",
      "+test=reset_pairing",
      "+test=missing_sos",
      "+test=hr_valid",
      "+test=reset_pulses",
      "+test=registers",
      "+test=lost_fr_start",
      "+test=enable_between_starts"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dpd_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
