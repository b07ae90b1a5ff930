{
  "top": "dpd",
  "files": [
    "rtl/dpd_sync_cell.sv",
    "rtl/dpd_reset_sync.sv",
    "rtl/dpd_clock_gate.sv",
    "rtl/dpd_sram.sv",
    "rtl/dpd_iir_stage.sv",
    "rtl/dpd_fir.sv",
    "rtl/dpd_history.sv",
    "rtl/dpd_reflect.sv",
    "rtl/dpd_output.sv",
    "rtl/dpd_sync_ctrl.sv",
    "rtl/dpd_apb.sv",
    "rtl/dpd_regs.sv",
    "rtl/dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
      "tb/dpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=workload",
      "+test=stream +case=identity",
      "+test=stream +case=typical",
      "+test=stream +case=extreme",
      "+test=stream +case=floor_residue,echo_tail",
      "+test=stream +case=commit_odd,commit_even,commit_far",
      "+test=registers",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=r5",
      "+test=r6",
      "+test=reset_races"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dpd_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": 2.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
