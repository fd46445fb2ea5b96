{
  "top": "mindoro_eq",
  "files": [
    "build/release_1_3/src/rtl/eq_pkg.sv",
    "build/release_1_3/src/rtl/slice/eq_slice_fir.sv",
    "build/release_1_3/src/rtl/slice/eq_slice_cma.sv",
    "build/release_1_3/src/rtl/slice/eq_slice_fourth.sv",
    "build/release_1_3/src/rtl/slice/eq_slice_derotate.sv",
    "build/release_1_3/src/rtl/slice/eq_slice_slicer.sv",
    "build/release_1_3/src/rtl/slice/eq_slice.sv",
    "build/release_1_3/src/rtl/common/eq_sync.sv",
    "build/release_1_3/src/rtl/common/eq_clock_gate.sv",
    "build/release_1_3/src/rtl/common/eq_clock_mux.sv",
    "build/release_1_3/src/rtl/common/eq_sram_fifo.sv",
    "build/release_1_3/src/rtl/common/eq_sram_history.sv",
    "build/release_1_3/src/rtl/top/eq_reset_sync.sv",
    "build/release_1_3/src/rtl/top/eq_clock_control.sv",
    "build/release_1_3/src/rtl/top/eq_config.sv",
    "build/release_1_3/src/rtl/top/eq_adc_capture.sv",
    "build/release_1_3/src/rtl/top/eq_sample_fifo.sv",
    "build/release_1_3/src/rtl/top/eq_window_builder.sv",
    "build/release_1_3/src/rtl/top/eq_tap_update.sv",
    "build/release_1_3/src/rtl/top/eq_lock_detect.sv",
    "build/release_1_3/src/rtl/top/eq_carrier_phase.sv",
    "build/release_1_3/src/rtl/top/eq_tap_history.sv",
    "build/release_1_3/src/rtl/top/eq_symbol_output.sv",
    "build/release_1_3/src/rtl/top/mindoro_eq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "dsp_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "adc_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/release_1_3/src/tb/eq_tb_pkg.sv",
      "build/release_1_3/src/tb/mindoro_eq_tb.sv"
    ],
    "inc": [
      "build/release_1_3/src/tb"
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
