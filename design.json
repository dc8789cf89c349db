{
  "top": "pteropod",
  "files": [
    "rtl/pteropod_pkg.sv",
    "rtl/apb_bridge.sv",
    "rtl/channel_lockstep.sv",
    "rtl/clock_gate.sv",
    "rtl/delay_line.sv",
    "rtl/deskew.sv",
    "rtl/fusion.sv",
    "rtl/labeler.sv",
    "rtl/labeler_first.sv",
    "rtl/labeler_table.sv",
    "rtl/lane_receiver.sv",
    "rtl/normalizer.sv",
    "rtl/pteropod.sv",
    "rtl/reciprocal_divider.sv",
    "rtl/register_file.sv",
    "rtl/resampler.sv",
    "rtl/reset_sync.sv",
    "rtl/sizer.sv",
    "rtl/sram_1p_64x64.sv",
    "rtl/sram_2p_512x16.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/sync_bus.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 8.51,
      "target_ns": 8.51
    },
    {
      "port": "clk_lane0",
      "period_ns": 9.998,
      "target_ns": 9.998
    },
    {
      "port": "clk_lane1",
      "period_ns": 9.998,
      "target_ns": 9.998
    },
    {
      "port": "clk_lane2",
      "period_ns": 9.998,
      "target_ns": 9.998
    },
    {
      "port": "clk_apb",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "pteropod_tb",
    "files": [
      "tb/pteropod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +case=workload",
      "+test=reset_alone +case=reset_restart +seed=3",
      "+test=reset_together +case=reset_restart +seed=4 +verilator+rand+reset+2 +verilator+seed+4",
      "+test=apb,presetn_slow_core +case=skew_ppm +seed=5",
      "+test=cases +case=labeler_shapes,merge_log,timeout_emission +gap=0 +ready=70 +seed=6",
      "+test=cases +case=labeler_shapes,merge_every_line,gap_merge_463,gap_merge_511,gap_merge_100,merge_dense_0875,merge_short_after +gap=8 +seed=12",
      "+test=cases +case=pitch_low,delay_edges,delay_edges_510,delay_change +ppm=200 +seed=7",
      "+test=lane_errors +case=skew_ppm +seed=8",
      "+test=cases +case=short_line,timeout_last_line,overrun,merge_overflow,timeout_emission,line_length_one,short_lengths,short_rows,joins_after_joins_81,timeout_moves,line_rule_edge,short_after_full,timeout_cut_line +seed=9",
      "+test=backpressure +case=label_stall,label_overflow,long_stall +seed=10",
      "+test=cases +case=coef_access,reset_restart,merge_repeat,short_rows_400,joins_after_joins,joins_after_joins_100,timeout_moves_432,line_rule_edge_0,line_rule_0875,bank_late_read,short_joins_after,delay_in_line +seed=11",
      "+test=buffer_depth,line_timeout +case=buffer_depth +seed=13"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pteropod_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x16_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixel_cycles_milli",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
