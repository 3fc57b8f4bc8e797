{
  "top": "ccu",
  "files": [
    "rtl/ccu_pkg.sv",
    "rtl/ccu.sv",
    "rtl/ccu_apb.sv",
    "rtl/ccu_append.sv",
    "rtl/ccu_camera_sub.sv",
    "rtl/ccu_cdc_bridge.sv",
    "rtl/ccu_clock_gate.sv",
    "rtl/ccu_cone.sv",
    "rtl/ccu_datapath.sv",
    "rtl/ccu_delay.sv",
    "rtl/ccu_depth_test.sv",
    "rtl/ccu_fp32_round.sv",
    "rtl/ccu_fp32_sub.sv",
    "rtl/ccu_fp_add.sv",
    "rtl/ccu_fp_floor.sv",
    "rtl/ccu_fp_from_snorm.sv",
    "rtl/ccu_fp_less.sv",
    "rtl/ccu_fp_mul.sv",
    "rtl/ccu_fp_recip.sv",
    "rtl/ccu_fp_round.sv",
    "rtl/ccu_fp_scale.sv",
    "rtl/ccu_fp_sqrt.sv",
    "rtl/ccu_inflight.sv",
    "rtl/ccu_intake.sv",
    "rtl/ccu_project.sv",
    "rtl/ccu_rect.sv",
    "rtl/ccu_regs.sv",
    "rtl/ccu_reset_select.sv",
    "rtl/ccu_shift_queue.sv",
    "rtl/ccu_sram_256x128.sv",
    "rtl/ccu_sram_256x64.sv",
    "rtl/ccu_sync.sv",
    "rtl/ccu_tile_tags.sv",
    "rtl/ccu_view.sv"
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
      "tb/ccu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=all_hits",
      "+test=workload",
      "+test=misses",
      "+test=frames",
      "+test=capacity",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=apb_race",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=random +seed=3 +case=edges"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ccu_model.py",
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
