{
  "top": "tekapo_fme",
  "files": [
    "rtl/fme_pkg.sv",
    "rtl/fme_clock_gate.sv",
    "rtl/fme_collocated_buffer.sv",
    "rtl/fme_compare.sv",
    "rtl/fme_control_port.sv",
    "rtl/fme_filter_taps.sv",
    "rtl/fme_horizontal_filter.sv",
    "rtl/fme_lane.sv",
    "rtl/fme_lane_group.sv",
    "rtl/fme_motion_store.sv",
    "rtl/fme_mv_scaler.sv",
    "rtl/fme_predictor.sv",
    "rtl/fme_rate.sv",
    "rtl/fme_reference_buffer.sv",
    "rtl/fme_regfile_64x64.sv",
    "rtl/fme_registers.sv",
    "rtl/fme_reset_sync.sv",
    "rtl/fme_result.sv",
    "rtl/fme_row_filter.sv",
    "rtl/fme_satd.sv",
    "rtl/fme_scale_factor.sv",
    "rtl/fme_sequencer.sv",
    "rtl/fme_source_buffer.sv",
    "rtl/fme_sram_256x128.sv",
    "rtl/fme_sram_256x64.sv",
    "rtl/fme_sync.sv",
    "rtl/fme_vertical_filter.sv",
    "rtl/tekapo_fme.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.8417,
      "target_ns": 0.8417
    },
    {
      "port": "clk_ctl",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ctl_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tekapo_fme_tb",
    "files": [
      "macros/ICGx1_ASAP7_75t_L.sv",
      "macros/fakeram_256x64.sv",
      "macros/fakeram_256x128.sv",
      "macros/fakeregfile_64x64.sv",
      "tb/tekapo_fme_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sizes",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=core_reset",
      "+test=ctl_reset",
      "+test=slice",
      "+test=widths",
      "+test=writeback",
      "+test=empty_ctu",
      "+test=rate"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/generate.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pu16_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}