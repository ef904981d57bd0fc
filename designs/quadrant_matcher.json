{
  "top": "quadrant_matcher",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/sample_buffer.sv",
    "rtl/window_decode.sv",
    "rtl/match_array.sv",
    "rtl/outer_accumulator.sv",
    "rtl/class_counter.sv",
    "rtl/quadrant_control.sv",
    "rtl/quadrant_matcher.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "quadrant_matcher_tb",
    "files": [
      "tb/quadrant_matcher_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=reset",
      "+test=restart"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tracklet_model.py",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/orfs/quadrant_matcher.mk",
    "sdc": [
      "constraints/quadrant_matcher.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
