{
  "top": "ccu",
  "files": [
    "build/lp/tree/rtl/ccu_pkg.sv",
    "build/lp/tree/rtl/ccu.sv",
    "build/lp/tree/rtl/ccu_apb.sv",
    "build/lp/tree/rtl/ccu_append.sv",
    "build/lp/tree/rtl/ccu_camera_sub.sv",
    "build/lp/tree/rtl/ccu_cdc_bridge.sv",
    "build/lp/tree/rtl/ccu_clock_gate.sv",
    "build/lp/tree/rtl/ccu_cone.sv",
    "build/lp/tree/rtl/ccu_datapath.sv",
    "build/lp/tree/rtl/ccu_delay.sv",
    "build/lp/tree/rtl/ccu_depth_test.sv",
    "build/lp/tree/rtl/ccu_fp32_round.sv",
    "build/lp/tree/rtl/ccu_fp32_sub.sv",
    "build/lp/tree/rtl/ccu_fp_add.sv",
    "build/lp/tree/rtl/ccu_fp_floor.sv",
    "build/lp/tree/rtl/ccu_fp_from_snorm.sv",
    "build/lp/tree/rtl/ccu_fp_less.sv",
    "build/lp/tree/rtl/ccu_fp_mul.sv",
    "build/lp/tree/rtl/ccu_fp_recip.sv",
    "build/lp/tree/rtl/ccu_fp_round.sv",
    "build/lp/tree/rtl/ccu_fp_scale.sv",
    "build/lp/tree/rtl/ccu_fp_sqrt.sv",
    "build/lp/tree/rtl/ccu_inflight.sv",
    "build/lp/tree/rtl/ccu_intake.sv",
    "build/lp/tree/rtl/ccu_project.sv",
    "build/lp/tree/rtl/ccu_rect.sv",
    "build/lp/tree/rtl/ccu_regs.sv",
    "build/lp/tree/rtl/ccu_reset_select.sv",
    "build/lp/tree/rtl/ccu_shift_queue.sv",
    "build/lp/tree/rtl/ccu_sram_256x128.sv",
    "build/lp/tree/rtl/ccu_sram_256x64.sv",
    "build/lp/tree/rtl/ccu_sram_clock_gate.sv",
    "build/lp/tree/rtl/ccu_sync.sv",
    "build/lp/tree/rtl/ccu_tile_tags.sv",
    "build/lp/tree/rtl/ccu_view.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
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
    "top": "ccu_tb",
    "files": [
      "build/lp/tree/tb/ccu_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/lp/tree/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=all_hits +cases=build/lp/tree/tests/cases",
      "+test=workload +cases=build/lp/tree/tests/cases",
      "+test=misses +cases=build/lp/tree/tests/cases",
      "+test=frames +cases=build/lp/tree/tests/cases",
      "+test=capacity +cases=build/lp/tree/tests/cases",
      "+test=random +seed=2 +cases=build/lp/tree/tests/cases",
      "+test=apb_race +cases=build/lp/tree/tests/cases",
      "+test=bank_swap +cases=build/lp/tree/tests/cases",
      "+test=reset_core +cases=build/lp/tree/tests/cases",
      "+test=reset_apb +cases=build/lp/tree/tests/cases",
      "+test=reset_both +cases=build/lp/tree/tests/cases",
      "+test=random +seed=3 +case=edges +cases=build/lp/tree/tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/lp/tree/model/ccu_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/layout.mk",
    "sdc": [
      "constraints/ccu_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
