{
  "top": "tracklet_trigger",
  "files": [
    "build/tracklet_trigger_eco1/src/rtl/clock_gate.sv",
    "build/tracklet_trigger_eco1/src/rtl/sync_2ff.sv",
    "build/tracklet_trigger_eco1/src/rtl/reset_sync.sv",
    "build/tracklet_trigger_eco1/src/rtl/sample_buffer.sv",
    "build/tracklet_trigger_eco1/src/rtl/window_decode.sv",
    "build/tracklet_trigger_eco1/src/rtl/match_array.sv",
    "build/tracklet_trigger_eco1/src/rtl/outer_accumulator.sv",
    "build/tracklet_trigger_eco1/src/rtl/class_counter.sv",
    "build/tracklet_trigger_eco1/src/rtl/quadrant_control.sv",
    "build/tracklet_trigger_eco1/src/rtl/quadrant_matcher.sv",
    "build/tracklet_trigger_eco1/src/rtl/frame_input.sv",
    "build/tracklet_trigger_eco1/src/rtl/map_sram.sv",
    "build/tracklet_trigger_eco1/src/rtl/map_sequencer.sv",
    "build/tracklet_trigger_eco1/src/rtl/boundary_merge.sv",
    "build/tracklet_trigger_eco1/src/rtl/multiplicity.sv",
    "build/tracklet_trigger_eco1/src/rtl/trigger_unit.sv",
    "build/tracklet_trigger_eco1/src/rtl/control_registers.sv",
    "build/tracklet_trigger_eco1/src/rtl/ahb_bridge.sv",
    "build/tracklet_trigger_eco1/src/rtl/tracklet_trigger.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tracklet_trigger_tb",
    "files": [
      "build/tracklet_trigger_eco1/src/tb/frame_checker.sv",
      "build/tracklet_trigger_eco1/src/tb/ahb_checker.sv",
      "build/tracklet_trigger_eco1/src/tb/tracklet_trigger_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=codes",
      "+test=pause",
      "+test=set_change",
      "+test=map_access",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=resets",
      "+test=framing",
      "+test=triggers",
      "+test=probe",
      "+test=test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/tracklet_trigger_eco1/src/model/tracklet_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "quadrant_matcher"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/orfs/tracklet_trigger.mk",
    "sdc": [
      "constraints/tracklet_trigger.func.sdc"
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
