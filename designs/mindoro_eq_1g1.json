{
  "top": "mindoro_eq",
  "files": [
    "rtl/eq_pkg.sv",
    "rtl/slice/eq_slice_fir.sv",
    "rtl/slice/eq_slice_cma.sv",
    "rtl/slice/eq_slice_fourth.sv",
    "rtl/slice/eq_slice_derotate.sv",
    "rtl/slice/eq_slice_slicer.sv",
    "rtl/slice/eq_slice.sv",
    "rtl/common/eq_sync.sv",
    "rtl/common/eq_clock_gate.sv",
    "rtl/common/eq_clock_mux.sv",
    "rtl/common/eq_sram_fifo.sv",
    "rtl/common/eq_sram_history.sv",
    "rtl/top/eq_reset_sync.sv",
    "rtl/top/eq_clock_control.sv",
    "rtl/top/eq_config.sv",
    "rtl/top/eq_adc_capture.sv",
    "rtl/top/eq_sample_fifo.sv",
    "rtl/top/eq_window_builder.sv",
    "rtl/top/eq_tap_update.sv",
    "rtl/top/eq_lock_detect.sv",
    "rtl/top/eq_carrier_phase.sv",
    "rtl/top/eq_tap_history.sv",
    "rtl/top/eq_symbol_output.sv",
    "rtl/top/mindoro_eq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dsp_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "adc_clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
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
      "port": "adc_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mindoro_eq_tb",
    "files": [
      "tb/eq_tb_pkg.sv",
      "tb/mindoro_eq_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=converge",
      "+test=resets",
      "+test=reset_lengths",
      "+test=xstart",
      "+test=sleep",
      "+test=freeze",
      "+test=history",
      "+test=fifo",
      "+test=fifo_resets",
      "+test=registers"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/eq_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x128",
    "eq_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mindoro_eq.sdc"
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
