{
  "top": "ccu",
  "files": [
    "build/bank/tree/rtl/ccu_pkg.sv",
    "build/bank/tree/rtl/ccu.sv",
    "build/bank/tree/rtl/ccu_apb.sv",
    "build/bank/tree/rtl/ccu_append.sv",
    "build/bank/tree/rtl/ccu_camera_sub.sv",
    "build/bank/tree/rtl/ccu_cdc_bridge.sv",
    "build/bank/tree/rtl/ccu_clock_gate.sv",
    "build/bank/tree/rtl/ccu_cone.sv",
    "build/bank/tree/rtl/ccu_datapath.sv",
    "build/bank/tree/rtl/ccu_delay.sv",
    "build/bank/tree/rtl/ccu_depth_test.sv",
    "build/bank/tree/rtl/ccu_fp32_round.sv",
    "build/bank/tree/rtl/ccu_fp32_sub.sv",
    "build/bank/tree/rtl/ccu_fp_add.sv",
    "build/bank/tree/rtl/ccu_fp_floor.sv",
    "build/bank/tree/rtl/ccu_fp_from_snorm.sv",
    "build/bank/tree/rtl/ccu_fp_less.sv",
    "build/bank/tree/rtl/ccu_fp_mul.sv",
    "build/bank/tree/rtl/ccu_fp_recip.sv",
    "build/bank/tree/rtl/ccu_fp_round.sv",
    "build/bank/tree/rtl/ccu_fp_scale.sv",
    "build/bank/tree/rtl/ccu_fp_sqrt.sv",
    "build/bank/tree/rtl/ccu_inflight.sv",
    "build/bank/tree/rtl/ccu_intake.sv",
    "build/bank/tree/rtl/ccu_project.sv",
    "build/bank/tree/rtl/ccu_rect.sv",
    "build/bank/tree/rtl/ccu_regs.sv",
    "build/bank/tree/rtl/ccu_reset_select.sv",
    "build/bank/tree/rtl/ccu_shift_queue.sv",
    "build/bank/tree/rtl/ccu_sram_256x128.sv",
    "build/bank/tree/rtl/ccu_sram_256x64.sv",
    "build/bank/tree/rtl/ccu_sync.sv",
    "build/bank/tree/rtl/ccu_tile_tags.sv",
    "build/bank/tree/rtl/ccu_view.sv"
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
      "build/bank/tree/tb/ccu_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/bank/tree/tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=all_hits +cases=build/bank/tree/tests/cases",
      "+test=workload +cases=build/bank/tree/tests/cases",
      "+test=misses +cases=build/bank/tree/tests/cases",
      "+test=frames +cases=build/bank/tree/tests/cases",
      "+test=capacity +cases=build/bank/tree/tests/cases",
      "+test=random +seed=2 +cases=build/bank/tree/tests/cases",
      "+test=apb_race +cases=build/bank/tree/tests/cases",
      "+test=bank_swap +cases=build/bank/tree/tests/cases",
      "+test=reset_core +cases=build/bank/tree/tests/cases",
      "+test=reset_apb +cases=build/bank/tree/tests/cases",
      "+test=reset_both +cases=build/bank/tree/tests/cases",
      "+test=random +seed=3 +case=edges +cases=build/bank/tree/tests/cases"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/bank/tree/model/ccu_model.py",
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
