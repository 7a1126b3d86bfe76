{
  "top": "windward",
  "files": [
    "rtl/windward_clock_gate.sv",
    "rtl/windward_sync.sv",
    "rtl/windward_reset_sync.sv",
        "rtl/windward_reset_align.sv",
    "rtl/windward_sram_256x64.sv",
    "rtl/windward_sram_256x32.sv",
    "rtl/windward_stall.sv",
    "rtl/ring_node.sv",
    "rtl/register_file.sv",
    "rtl/sequencer.sv",
    "rtl/edge_setup_key.sv",
    "rtl/edge_setup_buckets.sv",
    "rtl/slope_divider.sv",
    "rtl/edge_setup.sv",
    "rtl/slice_inverse.sv",
    "rtl/slice_setup.sv",
    "rtl/coverage_walk.sv",
    "rtl/coverage_sets.sv",
    "rtl/coverage_slot.sv",
    "rtl/coverage_lane.sv",
    "rtl/coverage.sv",
    "rtl/warp_fetch.sv",
    "rtl/warp_interpolator.sv",
    "rtl/warp_lane.sv",
    "rtl/warp.sv",
    "rtl/dose_lane.sv",
    "rtl/dose.sv",
    "rtl/corner_turn.sv",
    "rtl/plane_out.sv",
    "rtl/windward.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.45,
      "target_ns": 6.45
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    "top": "windward_tb",
    "files": [
      "tb/windward_stream_source.sv",
      "tb/windward_plane_loader.sv",
      "tb/windward_ring_master.sv",
      "tb/windward_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=param_switch",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=ring",
      "+test=miss",
      "+test=copies",
      "+test=limits",
      "+test=line_budget"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/windward_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/windward/setup.tcl",
    "sdc": [
      "constraints/windward_func.sdc"
    ]
  },
  "goal": {
    "figure": "line_time_ratio",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
