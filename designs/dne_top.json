{
  "top": "dne_top",
  "files": [
    "rtl/dne_clock_gate.sv",
    "rtl/dne_multiplier.sv",
    "rtl/dne_adder_tree.sv",
    "rtl/dne_accumulator.sv",
    "rtl/dne_requantize.sv",
    "rtl/dne_lane.sv",
    "rtl/dne_tile.sv",
    "rtl/dne_sram.sv",
    "rtl/dne_stream_in.sv",
    "rtl/dne_packet_decoder.sv",
    "rtl/dne_sequencer.sv",
    "rtl/dne_window_builder.sv",
    "rtl/dne_weight_broadcast.sv",
    "rtl/dne_output_collector.sv",
    "rtl/dne_spine_stage.sv",
    "rtl/dne_read_bus.sv",
    "rtl/dne_top.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 0.943, "target_ns": 0.943}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "dne_top_tb",
    "files": ["tb/dne_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_mid_packet",
      "+test=weights_next_brick",
      "+test=back_to_back_a",
      "+test=back_to_back_b",
      "+test=packet_errors",
      "+test=status_results",
      "+test=reset_min",
      "+test=stalls",
      "+test=layer_edges",
      "+test=header_holds"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dne_model.py",
  "macros": ["fakeram7_256x256", "dne_tile"],
  "platform": "asap7",
  "flow": {"config": "flow/dne_top.tcl", "sdc": ["flow/sdc/dne_top.sdc"]},
  "goal": {"figure": "bench_row_cycles", "claimed": 216},
  "lineage": {"kind": "own", "documents": []}
}
