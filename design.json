{
  "top": "tracker_top",
  "files": [
    "rtl/pkg/tracker_pkg.sv",
    "rtl/lib/clock_gate.sv",
    "rtl/lib/clock_mux.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sram_sp_128x64.sv",
    "rtl/lib/sram_tp_128x64.sv",
    "rtl/lib/sync_cell.sv",
    "rtl/sc/cordic_stage.sv",
    "rtl/sc/diff_loops.sv",
    "rtl/sc/freq_detector.sv",
    "rtl/sc/gardner_ted.sv",
    "rtl/sc/sample_frontend.sv",
    "rtl/sc/sc_context.sv",
    "rtl/sc/skew_estimator.sv",
    "rtl/sc/tracker_sc.sv",
    "rtl/top/ahb_slave.sv",
    "rtl/top/reg_file.sv",
    "rtl/top/ahb_regs.sv",
    "rtl/top/clock_trunk.sv",
    "rtl/top/ctx_manager.sv",
    "rtl/top/err_combiner.sv",
    "rtl/top/master_loop.sv",
    "rtl/top/cmd_builder.sv",
    "rtl/top/status_row.sv",
    "rtl/top/tracker_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "dsp_clk", "period_ns": 0.941, "target_ns": 0.941},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5},
    {"port": "scan_clk", "period_ns": null, "target_ns": 10.0}
  ],
  "reset": {"port": "dsp_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "hclk_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tracker_top_tb",
    "files": ["tb/tracker_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=markers",
      "+test=multi",
      "+test=backtoback",
      "+test=latency",
      "+test=gating",
      "+test=resets",
      "+test=ahb",
      "+test=consecutive"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tracker_model/top.py",
  "macros": ["fakeregfile_128x64", "fakeram7_128x64", "tracker_sc"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/tracker_top.sdc"]},
  "goal": {"figure": "bench_symbols_per_clock", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
