{
  "top": "ccu",
  "files": [
    "rtl/ccu_pkg.sv",
    "rtl/ccu_sync.sv",
    "rtl/ccu_clock_gate.sv",
    "rtl/ccu_sram_256x64.sv",
    "rtl/ccu_sram_256x128.sv",
    "rtl/ccu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "pclk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "ccu_tb",
    "files": ["tb/ccu_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=all_hits"]
  },
  "spec": "doc/interface.rst",
  "model": "model/ccu_model.py",
  "macros": ["fakeram_256x64", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/layout.mk", "sdc": ["constraints/ccu_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
