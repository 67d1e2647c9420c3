{
  "top": "lenoir_boa",
  "files": [
    "build/eco/src/rtl/lenoir_pkg.sv",
    "build/eco/src/rtl/sync_2ff.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/sram_256x48.sv",
    "build/eco/src/rtl/sram_256x32.sv",
    "build/eco/src/rtl/edge_lane.sv",
    "build/eco/src/rtl/group_center.sv",
    "build/eco/src/rtl/profile_out.sv",
    "build/eco/src/rtl/profile_banks.sv",
    "build/eco/src/rtl/neck_tracker.sv",
    "build/eco/src/rtl/drop_labeler.sv",
    "build/eco/src/rtl/record_queue.sv",
    "build/eco/src/rtl/kalman_update.sv",
    "build/eco/src/rtl/reg_port.sv",
    "build/eco/src/rtl/reg_file.sv",
    "build/eco/src/rtl/memory_test.sv",
    "build/eco/src/rtl/lenoir_boa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.3,
      "target_ns": 7.3
    },
    {
      "port": "clk_reg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lenoir_boa_tb",
    "files": [
      "build/eco/src/tb/lenoir_boa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=abort",
      "+test=short_swap",
      "+test=overflow",
      "+test=backpressure",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=march",
      "+test=memtest_modes"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lenoir_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "sdc/lenoir_boa_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": 16384
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "PoC stream buffer (commit and rollback of a frame)"
    ]
  }
}
