{
  "top": "alkaid_cdr",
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
    "rtl/ring_stage.sv",
    "rtl/alkaid_cdr.sv",
    "rtl/adc_input.sv",
    "rtl/capture_ram.sv",
    "rtl/capture_control.sv",
    "rtl/symbol_packer.sv",
    "rtl/ring_node.sv"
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
    "top": "alkaid_cdr_tb",
    "files": ["tb/alkaid_cdr_tb_pkg.sv", "tb/alkaid_cdr_tb.sv"],
    "inc": [],
    "data": ["tests/cases/top_workload"],
    "timescale": "1ns/1ps",
    "seconds": 15,
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lane.py",
  "macros": ["fakeram_256x64", "cdr_lane"],
  "platform": "asap7",
  "flow": {"config": "flow/alkaid_cdr.mk", "sdc": ["constraints/alkaid_cdr_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
