{
  "top": "drsd",
  "files": [
    "rtl/drsd_pkg.sv",
    "rtl/pss_rom.sv",
    "rtl/twiddle_rom.sv",
    "rtl/sss_index_rom.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/metal_tie.sv",
    "rtl/ram_history.sv",
    "rtl/ram_dft.sv",
    "rtl/ram_cell_state.sv",
    "rtl/config_crossing.sv",
    "rtl/status_crossing.sv",
    "rtl/history_writer.sv",
    "rtl/history_read.sv",
    "rtl/dmtc_timer.sv",
    "rtl/pass_scheduler.sv",
    "rtl/correlator_lane.sv",
    "rtl/correlator.sv",
    "rtl/peak_picker.sv",
    "rtl/gold_sequence.sv",
    "rtl/dft_engine.sv",
    "rtl/sss_detector.sv",
    "rtl/crs_detector.sv",
    "rtl/verifier.sv",
    "rtl/cell_state.sv",
    "rtl/report_port.sv",
    "rtl/apb_regs.sv",
    "rtl/drsd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.90422,
      "target_ns": 0.90422
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "drsd_tb",
    "files": [
      "tb/drsd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=detect",
      "+test=cluster",
      "+test=overload,flush",
      "+test=samepss,long_window",
      "+test=celltable",
      "+test=wrap",
      "+test=apb,carrier_off",
      "+test=reset_core",
      "+test=reset_apb,opening",
      "+test=reset_min,pairs",
      "+test=backpressure"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/drsd_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/drsd.sdc"
    ]
  },
  "goal": {
    "figure": "bench_correlations_per_us",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
