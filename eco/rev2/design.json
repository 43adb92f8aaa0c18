{
  "top": "dfc",
  "files": [
    "build/rev2/rtl/dfc_sync.sv",
    "build/rev2/rtl/dfc_reset_sync.sv",
    "build/rev2/rtl/dfc_clock_gate.sv",
    "build/rev2/rtl/dfc_sram_512x32.sv",
    "build/rev2/rtl/dfc_sram_256x32.sv",
    "build/rev2/rtl/dfc_feature_log.sv",
    "build/rev2/rtl/dfc_assoc_bank.sv",
    "build/rev2/rtl/dfc_tree_engine.sv",
    "build/rev2/rtl/dfc_ingress.sv",
    "build/rev2/rtl/dfc_align.sv",
    "build/rev2/rtl/dfc_assoc.sv",
    "build/rev2/rtl/dfc_feature.sv",
    "build/rev2/rtl/dfc_ensemble.sv",
    "build/rev2/rtl/dfc_egress.sv",
    "build/rev2/rtl/dfc.sv"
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
    "files": ["build/rev2/tb/dfc_stream_monitor.sv", "build/rev2/tb/dfc_tb.sv"],
    "inc": [],
    "data": ["build/rev2/tests/cases"],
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
  "model": "build/rev2/model/dfc_model.py",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/dfc_compact/setup.tcl", "sdc": ["constraints/dfc_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
