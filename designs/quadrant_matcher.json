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
    "top": "tracklet_trigger_tb",
    "files": [
      "rtl/frame_input.sv",
      "rtl/map_sram.sv",
      "rtl/map_sequencer.sv",
      "rtl/boundary_merge.sv",
      "rtl/multiplicity.sv",
      "rtl/trigger_unit.sv",
      "rtl/control_registers.sv",
      "rtl/ahb_bridge.sv",
      "rtl/tracklet_trigger.sv",
      "tb/frame_checker.sv",
      "tb/ahb_checker.sv",
      "tb/tracklet_trigger_tb.sv"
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
    ],
    "instance": "dut.u_quadrant0"
  },
  "spec": "doc/specification.rst",
  "model": "model/tracklet_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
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
