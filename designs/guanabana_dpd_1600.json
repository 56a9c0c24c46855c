{
  "top": "guanabana_dpd",
  "files": [
    "rtl/guanabana_pkg.sv",
    "rtl/axil_registers.sv",
    "rtl/bin_correlator.sv",
    "rtl/bin_ram.sv",
    "rtl/butterfly_stage.sv",
    "rtl/capture_fifo.sv",
    "rtl/cfg_core_bridge.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/coefficient_bank.sv",
    "rtl/coefficient_update.sv",
    "rtl/conjugate_multiplier.sv",
    "rtl/cross_band_fir.sv",
    "rtl/fifo_ram.sv",
    "rtl/guanabana_dpd.sv",
    "rtl/metal_revision_bit.sv",
    "rtl/precorrection_filter.sv",
    "rtl/record_capture.sv",
    "rtl/record_ram.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_cell.sv",
    "rtl/training_control.sv",
    "rtl/transform_engine.sv",
    "rtl/twiddle_multiplier.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.625,
      "target_ns": 0.625
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "cap_clk",
      "period_ns": 0.625,
      "target_ns": 0.625
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cap_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "guanabana_dpd_tb",
    "files": [
      "tb/guanabana_dpd_tb_pkg.sv",
      "tb/axil_checker.sv",
      "tb/axil_master.sv",
      "tb/capture_driver.sv",
      "tb/crossover_plant.sv",
      "tb/filter_checker.sv",
      "tb/guanabana_dpd_tb.sv",
      "tb/playback_driver.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=filter",
      "+test=swap",
      "+test=train_open",
      "+test=train_cases",
      "+test=workload",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=reset_cap",
      "+test=fifo",
      "+test=registers",
      "+test=scan",
      "+test=bands"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dpd_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
