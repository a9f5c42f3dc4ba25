{
  "top": "tracker_sc",
  "files": [
    "rtl/pkg/tracker_pkg.sv",
    "rtl/lib/sram_sp_128x64.sv",
    "rtl/sc/cordic_stage.sv",
    "rtl/sc/diff_loops.sv",
    "rtl/sc/freq_detector.sv",
    "rtl/sc/gardner_ted.sv",
    "rtl/sc/sample_frontend.sv",
    "rtl/sc/sc_context.sv",
    "rtl/sc/skew_estimator.sv",
    "rtl/sc/tracker_sc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.941, "target_ns": 0.941}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "tracker_sc_tb",
    "files": ["tb/tracker_sc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "plusargs": ["+test=stream", "+test=context", "+test=reset", "+test=consecutive"]
  },
  "spec": "doc/interface.rst",
  "model": "model/tracker_model/partition.py",
  "macros": ["fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/tracker_sc.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
