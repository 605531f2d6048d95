{
  "top": "exchange_analytics",
  "files": [
    "build/g1/src/rtl/ea_pkg.sv",
    "build/g1/src/rtl/clock_gate.sv",
    "build/g1/src/rtl/sync_2ff.sv",
    "build/g1/src/rtl/reset_sync.sv",
    "build/g1/src/rtl/sram_256x128.sv",
    "build/g1/src/rtl/bank_scheduler.sv",
    "build/g1/src/rtl/bist_controller.sv",
    "build/g1/src/rtl/event_ingress.sv",
    "build/g1/src/rtl/bank_schedule.sv",
    "build/g1/src/rtl/issue_stage.sv",
    "build/g1/src/rtl/forward_window.sv",
    "build/g1/src/rtl/exchange_decide.sv",
    "build/g1/src/rtl/flow_update.sv",
    "build/g1/src/rtl/maintenance_source.sv",
    "build/g1/src/rtl/outlier_queue.sv",
    "build/g1/src/rtl/engine_control.sv",
    "build/g1/src/rtl/reg_port.sv",
    "build/g1/src/rtl/reg_file.sv",
    "build/g1/src/rtl/exchange_analytics.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk",     "period_ns": 1.0,   "target_ns": 1.0},
    {"port": "reg_clk", "period_ns": 4.0,   "target_ns": 4.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "exchange_analytics_tb",
    "files": ["build/g1/src/tb/ea_model.sv", "build/g1/src/tb/ea_traffic.sv", "build/g1/src/tb/exchange_analytics_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency +reg_period_ns=4.0",
      "+test=forwarding",
      "+test=one_bank",
      "+test=exchanges",
      "+test=saturation",
      "+test=sweep",
      "+test=outliers +first_response +outlier_enable",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=bist",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/g1/src/tb/ea_model.sv",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func_1g.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
