{
  "top": "lenoir_boa",
  "files": [
    "rtl/lenoir_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x48.sv",
    "rtl/sram_256x32.sv",
    "rtl/edge_lane.sv",
    "rtl/group_center.sv",
    "rtl/profile_out.sv",
    "rtl/profile_banks.sv",
    "rtl/neck_tracker.sv",
    "rtl/drop_labeler.sv",
    "rtl/record_queue.sv",
    "rtl/kalman_update.sv",
    "rtl/reg_port.sv",
    "rtl/reg_file.sv",
    "rtl/lenoir_boa.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.3, "target_ns": 7.3},
    {"port": "clk_reg", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": false}],
  "bench": {
    "top": "lenoir_boa_tb",
    "files": ["tb/lenoir_boa_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=directed",
      "+test=abort",
      "+test=short",
      "+test=overflow",
      "+test=backpressure",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lenoir_model.py",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["sdc/lenoir_boa_func.sdc"]},
  "goal": {"figure": "bench_frame_cycles", "claimed": 16384},
  "lineage": {"kind": "own", "documents": ["PoC stream buffer (commit and rollback of a frame)"]}
}
