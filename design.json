{
  "top": "rasbora_loc",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/profile_ram.sv",
    "rtl/ring_slave.sv",
    "rtl/register_file.sv",
    "rtl/config_crossing.sv",
    "rtl/status_crossing.sv",
    "rtl/bus_pipe.sv",
    "rtl/input_stage.sv",
    "rtl/profile_stage.sv",
    "rtl/reference_taps.sv",
    "rtl/rls_mac.sv",
    "rtl/rls_reciprocal.sv",
    "rtl/rls_engine.sv",
    "rtl/gain_distribution.sv",
    "rtl/lane_multiplier.sv",
    "rtl/canceller_lane.sv",
    "rtl/output_stage.sv",
    "rtl/rasbora_loc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.25,
      "target_ns": 6.25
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
    "top": "rasbora_loc_tb",
    "files": [
      "tb/rasbora_loc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=calibration",
      "+test=ring",
      "+test=lanes",
      "+test=bound",
      "+test=restart",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=reset_min",
      "+test=bus",
      "+test=errors"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rasbora_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
