{
  "top": "tse_top",
  "files": [
    "rtl/tse_pkg.sv",
    "rtl/tse_clock_gate.sv",
    "rtl/tse_broadcast.sv",
    "rtl/tse_clock_mux.sv",
    "rtl/tse_event_input.sv",
    "rtl/tse_feature_copy.sv",
    "rtl/tse_sram_256x32.sv",
    "rtl/tse_lane_sum.sv",
    "rtl/tse_level_step.sv",
    "rtl/tse_level_flop.sv",
    "rtl/tse_sram_32x46.sv",
    "rtl/tse_sram_64x28.sv",
    "rtl/tse_level_sram.sv",
    "rtl/tse_lane.sv",
    "rtl/tse_linear.sv",
    "rtl/tse_sync.sv",
    "rtl/tse_handshake_core.sv",
    "rtl/tse_bist.sv",
    "rtl/tse_maint_engine.sv",
    "rtl/tse_part_core_access.sv",
    "rtl/tse_frame_exec.sv",
    "rtl/tse_handshake_ring.sv",
    "rtl/tse_ring_node.sv",
    "rtl/tse_part_ctrl.sv",
    "rtl/tse_part_input.sv",
    "rtl/tse_part_sum.sv",
    "rtl/tse_part.sv",
    "rtl/tse_reset_sync.sv",
    "rtl/tse_sram_256x64.sv",
    "rtl/tse_score.sv",
    "rtl/tse_tag_queue.sv",
    "rtl/tse_top_core_access.sv",
    "rtl/tse_top_ctrl.sv",
    "rtl/tse_sram_256x128.sv",
    "rtl/tse_weight_lookup.sv",
    "rtl/tse_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.66667,
      "target_ns": 0.66667
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "test_clk0",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "test_clk1",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "test_clk2",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "test_clk3",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "test_clk4",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tse_top_tb",
    "files": [
      "tb/tse_tb_pkg.sv",
      "tb/tse_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/vectors.hex"
    ],
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=spacing",
      "+test=model",
      "+test=bist",
      "+test=switch",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=reset_both +verilator+rand+reset+2 +seed=3",
      "+test=testmode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tse_model.py",
  "macros": [
    "tse_part",
    "fakeram_32x46",
    "fakeram7_64x28",
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tse_top/config.mk",
    "sdc": [
      "constraints/tse_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_event",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
