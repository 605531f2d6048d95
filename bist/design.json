{
  "top": "exchange_analytics",
  "files": [
    "build/bist/src/rtl/ea_pkg.sv",
    "build/bist/src/rtl/clock_gate.sv",
    "build/bist/src/rtl/sync_2ff.sv",
    "build/bist/src/rtl/reset_sync.sv",
    "build/bist/src/rtl/sram_256x128.sv",
    "build/bist/src/rtl/bank_scheduler.sv",
    "build/bist/src/rtl/bist_controller.sv",
    "build/bist/src/rtl/event_ingress.sv",
    "build/bist/src/rtl/bank_schedule.sv",
    "build/bist/src/rtl/issue_stage.sv",
    "build/bist/src/rtl/forward_window.sv",
    "build/bist/src/rtl/exchange_decide.sv",
    "build/bist/src/rtl/flow_update.sv",
    "build/bist/src/rtl/maintenance_source.sv",
    "build/bist/src/rtl/outlier_queue.sv",
    "build/bist/src/rtl/engine_control.sv",
    "build/bist/src/rtl/reg_port.sv",
    "build/bist/src/rtl/reg_file.sv",
    "build/bist/src/rtl/exchange_analytics.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk",     "period_ns": 1.145, "target_ns": 1.145},
    {"port": "reg_clk", "period_ns": 4.0,   "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "exchange_analytics_tb",
    "files": ["build/bist/src/tb/ea_model.sv", "build/bist/src/tb/ea_traffic.sv", "build/bist/src/tb/exchange_analytics_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=forwarding",
      "+test=one_bank",
      "+test=exchanges",
      "+test=saturation",
      "+test=sweep",
      "+test=outliers +first_response +outlier_enable",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=bist +bist_traffic",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/bist/src/tb/ea_model.sv",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
