{
  "top": "fidenza_acq",
  "files": [
    "rtl/fidenza_pkg.sv",
    "rtl/sky130/sram_512x32.sv",
    "rtl/sky130/clock_gate.sv",
    "rtl/sky130/synchronizer.sv",
    "rtl/sky130/reset_synchronizer.sv",
    "rtl/sample_input.sv",
    "rtl/segment_correlator.sv",
    "rtl/coarse_detector.sv",
    "rtl/capture_control.sv",
    "rtl/segment_store.sv",
    "rtl/fft16.sv",
    "rtl/energy_accumulator.sv",
    "rtl/peak_search.sv",
    "rtl/format_despreader.sv",
    "rtl/result_stream.sv",
    "rtl/apb_registers.sv",
    "rtl/fidenza_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "sym_clk", "period_ns": 10.0, "target_ns": 10.0},
    {"port": "apb_pclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "sym_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "apb_presetn", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "fidenza_acq_tb",
    "files": ["tb/fidenza_model.sv", "tb/fidenza_acq_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=gaps_alternate",
      "+test=gaps_random",
      "+test=reset_symbol",
      "+test=reset_apb",
      "+test=enable_disable",
      "+test=stop_states",
      "+test=backpressure",
      "+test=window_edges",
      "+test=full_scale",
      "+test=holdoff",
      "+test=stop_stalled"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/fidenza_model.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/fidenza_acq_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": ["ETSI EN 302 307-2, Annex E"]}
}
