{
  "top": "tse_top",
  "files": [
    "build/eco/src/rtl/tse_pkg.sv",
    "build/eco/src/rtl/tse_clock_gate.sv",
    "build/eco/src/rtl/tse_broadcast.sv",
    "build/eco/src/rtl/tse_clock_mux.sv",
    "build/eco/src/rtl/tse_event_input.sv",
    "build/eco/src/rtl/tse_feature_copy.sv",
    "build/eco/src/rtl/tse_sram_256x32.sv",
    "build/eco/src/rtl/tse_lane_sum.sv",
    "build/eco/src/rtl/tse_level_step.sv",
    "build/eco/src/rtl/tse_level_flop.sv",
    "build/eco/src/rtl/tse_sram_32x46.sv",
    "build/eco/src/rtl/tse_sram_64x28.sv",
    "build/eco/src/rtl/tse_level_sram.sv",
    "build/eco/src/rtl/tse_lane.sv",
    "build/eco/src/rtl/tse_linear.sv",
    "build/eco/src/rtl/tse_sync.sv",
    "build/eco/src/rtl/tse_handshake_core.sv",
    "build/eco/src/rtl/tse_bist.sv",
    "build/eco/src/rtl/tse_maint_engine.sv",
    "build/eco/src/rtl/tse_part_core_access.sv",
    "build/eco/src/rtl/tse_frame_exec.sv",
    "build/eco/src/rtl/tse_handshake_ring.sv",
    "build/eco/src/rtl/tse_ring_node.sv",
    "build/eco/src/rtl/tse_part_ctrl.sv",
    "build/eco/src/rtl/tse_part_input.sv",
    "build/eco/src/rtl/tse_part_sum.sv",
    "build/eco/src/rtl/tse_part.sv",
    "build/eco/src/rtl/tse_reset_sync.sv",
    "build/eco/src/rtl/tse_sram_256x64.sv",
    "build/eco/src/rtl/tse_score.sv",
    "build/eco/src/rtl/tse_tag_queue.sv",
    "build/eco/src/rtl/tse_top_core_access.sv",
    "build/eco/src/rtl/tse_top_ctrl.sv",
    "build/eco/src/rtl/tse_sram_256x128.sv",
    "build/eco/src/rtl/tse_weight_lookup.sv",
    "build/eco/src/rtl/tse_top.sv"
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
      "build/eco/src/tb/tse_tb_pkg.sv",
      "build/eco/src/tb/tse_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases/vectors.hex"
    ],
    "plusargs": [
      "+test=workload",
      "+test=spacing",
      "+test=halt",
      "+test=corners",
      "+test=model +vectors=build/eco/src/tests/cases/vectors.hex",
      "+test=bist",
      "+test=switch",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both",
      "+test=reset_both +verilator+rand+reset+2 +seed=3",
      "+test=testmode"
    ]
  },
  "spec": "build/eco/src/doc/specification.rst",
  "model": "build/eco/src/model/tse_model.py",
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
    "config": "flow/tse_top_eco/config.mk",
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
