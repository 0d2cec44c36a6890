{
  "top": "dornie_tmx",
  "files": [
    "rtl/tmx_sync.sv",
    "rtl/tmx_reset_sync.sv",
    "rtl/tmx_clock_gate.sv",
    "rtl/tmx_counter.sv",
    "rtl/tmx_adder.sv",
    "rtl/tmx_add_sub.sv",
    "rtl/tmx_less.sv",
    "rtl/tmx_expiry.sv",
    "rtl/tmx_sram.sv",
    "rtl/tmx_vector_stage.sv",
    "rtl/tmx_timebase.sv",
    "rtl/tmx_port.sv",
    "rtl/tmx_xbar_column.sv",
    "rtl/tmx_output.sv",
    "rtl/tmx_history.sv",
    "rtl/tmx_regfile.sv",
    "rtl/tmx_apb_bridge.sv",
    "rtl/tmx_mbist.sv",
    "rtl/dornie_tmx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.0,
      "target_ns": 7.0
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
    "top": "dornie_tmx_tb",
    "files": [
      "tb/dornie_tmx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=depth_pattern",
      "+test=mbist",
      "+test=bist_then_traffic",
      "+test=reset_main",
      "+test=reset_apb",
      "+test=lead",
      "+test=sync",
      "+test=merge",
      "+test=history",
      "+test=routing",
      "+test=dead"
    ],
    "seconds": 40
  },
  "spec": "doc/spec.rst",
  "model": "model/tmx_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_triggers_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
