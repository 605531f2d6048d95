{
  "top": "exchange_analytics",
  "files": [
    "rtl/ea_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/bank_scheduler.sv",
    "rtl/bist_controller.sv",
    "rtl/event_ingress.sv",
    "rtl/bank_schedule.sv",
    "rtl/issue_stage.sv",
    "rtl/forward_window.sv",
    "rtl/exchange_decide.sv",
    "rtl/flow_update.sv",
    "rtl/maintenance_source.sv",
    "rtl/outlier_queue.sv",
    "rtl/engine_control.sv",
    "rtl/reg_port.sv",
    "rtl/reg_file.sv",
    "rtl/exchange_analytics.sv"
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
    "files": ["tb/ea_model.sv", "tb/ea_traffic.sv", "tb/exchange_analytics_tb.sv"],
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
      "+test=outliers",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=bist",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ea_model.sv",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
