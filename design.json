{
  "top": "dfc",
  "files": [
    "rtl/dfc_sync.sv",
    "rtl/dfc_reset_sync.sv",
    "rtl/dfc_clock_gate.sv",
    "rtl/dfc_sram_512x32.sv",
    "rtl/dfc_sram_256x32.sv",
    "rtl/dfc_feature_log.sv",
    "rtl/dfc_assoc_bank.sv",
    "rtl/dfc_tree_engine.sv",
    "rtl/dfc_ingress.sv",
    "rtl/dfc_align.sv",
    "rtl/dfc_assoc.sv",
    "rtl/dfc_feature.sv",
    "rtl/dfc_ensemble.sv",
    "rtl/dfc_egress.sv",
    "rtl/dfc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 12.5, "target_ns": 12.5},
    {"port": "report_clk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "report_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "dfc_tb",
    "files": ["tb/dfc_stream_monitor.sv", "tb/dfc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=phases",
      "+test=backlog",
      "+test=gates",
      "+test=wrap",
      "+test=config",
      "+test=stall",
      "+test=deadlock",
      "+test=reset_core",
      "+test=reset_report",
      "+test=reset_both",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dfc_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/dfc/setup.tcl", "sdc": ["constraints/dfc_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
