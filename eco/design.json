{
  "top": "exchange_analytics",
  "files": [
    "build/eco/src/rtl/ea_pkg.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/sram_256x128.sv",
    "build/eco/src/rtl/bank_scheduler.sv",
    "build/eco/src/rtl/bist_controller.sv",
    "build/eco/src/rtl/event_ingress.sv",
    "build/eco/src/rtl/bank_schedule.sv",
    "build/eco/src/rtl/issue_stage.sv",
    "build/eco/src/rtl/forward_window.sv",
    "build/eco/src/rtl/exchange_decide.sv",
    "build/eco/src/rtl/flow_update.sv",
    "build/eco/src/rtl/maintenance_source.sv",
    "build/eco/src/rtl/outlier_queue.sv",
    "build/eco/src/rtl/engine_control.sv",
    "build/eco/src/rtl/reg_port.sv",
    "build/eco/src/rtl/reg_file.sv",
    "build/eco/src/rtl/exchange_analytics.sv"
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
    "files": ["build/eco/src/tb/ea_model.sv", "build/eco/src/tb/ea_traffic.sv", "build/eco/src/tb/exchange_analytics_tb.sv"],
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
      "+test=outliers +first_response",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=bist",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/ea_model.sv",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
