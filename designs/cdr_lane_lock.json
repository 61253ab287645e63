{
  "top": "cdr_lane",
  "files": [
    "rtl/cdr_lane.sv",
    "rtl/lane_input.sv",
    "rtl/phase_accumulator.sv",
    "rtl/loop_filter.sv",
    "rtl/interpolator.sv",
    "rtl/farrow_slot.sv",
    "rtl/ffe.sv",
    "rtl/dfe_slicer.sv",
    "rtl/timing_detector.sv",
    "rtl/lane_config.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_stage.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "ring_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "cdr_lane_tb",
    "files": ["tb/cdr_lane_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 20,
    "plusargs": [
      "+test=lock",
      "+test=workload",
      "+test=jitter0",
      "+test=relock",
      "+test=sustained +case=slip_10ppm",
      "+test=sustained +case=slip_0ppm",
      "+test=sustained +case=slip_720ppm",
      "+test=sustained +case=slip_relock"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lane.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/cdr_lane.mk", "sdc": ["constraints/cdr_lane_func.sdc"]},
  "goal": {"figure": "lane_symbols_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
