{
  "top": "tracker_top",
  "files": [
    "build/eco/src/rtl/pkg/tracker_pkg.sv",
    "build/eco/src/rtl/lib/clock_gate.sv",
    "build/eco/src/rtl/lib/clock_mux.sv",
    "build/eco/src/rtl/lib/reset_sync.sv",
    "build/eco/src/rtl/lib/sram_sp_128x64.sv",
    "build/eco/src/rtl/lib/sram_tp_128x64.sv",
    "build/eco/src/rtl/lib/sync_cell.sv",
    "build/eco/src/rtl/sc/cordic_stage.sv",
    "build/eco/src/rtl/sc/diff_loops.sv",
    "build/eco/src/rtl/sc/freq_detector.sv",
    "build/eco/src/rtl/sc/gardner_ted.sv",
    "build/eco/src/rtl/sc/sample_frontend.sv",
    "build/eco/src/rtl/sc/sc_context.sv",
    "build/eco/src/rtl/sc/skew_estimator.sv",
    "build/eco/src/rtl/sc/tracker_sc.sv",
    "build/eco/src/rtl/top/ahb_slave.sv",
    "build/eco/src/rtl/top/reg_file.sv",
    "build/eco/src/rtl/top/ahb_regs.sv",
    "build/eco/src/rtl/top/clock_trunk.sv",
    "build/eco/src/rtl/top/ctx_manager.sv",
    "build/eco/src/rtl/top/err_combiner.sv",
    "build/eco/src/rtl/top/master_loop.sv",
    "build/eco/src/rtl/top/cmd_builder.sv",
    "build/eco/src/rtl/top/status_row.sv",
    "build/eco/src/rtl/top/tracker_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dsp_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "dsp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hclk_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tracker_top_tb",
    "files": [
      "build/eco/src/tb/tracker_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
    ],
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
      "+test=consecutive",
      "+test=lock",
      "+test=lost",
      "+test=crossing_resets"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/tracker_model/top.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_128x64",
    "tracker_sc"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/tracker_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_clock",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}