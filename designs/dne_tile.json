{
  "top": "dne_tile",
  "files": [
    "rtl/dne_clock_gate.sv",
    "rtl/dne_multiplier.sv",
    "rtl/dne_adder_tree.sv",
    "rtl/dne_accumulator.sv",
    "rtl/dne_requantize.sv",
    "rtl/dne_lane.sv",
    "rtl/dne_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "dne_tile_tb",
    "files": ["tb/dne_tile_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "plusargs": ["+test=random"]
  },
  "spec": "doc/spec.rst",
  "model": "model/dne_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/dne_tile.tcl", "sdc": ["flow/sdc/dne_tile.sdc"]},
  "goal": {"figure": "setup_slack_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
