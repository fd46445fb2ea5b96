{
  "top": "eq_slice",
  "files": [
    "rtl/eq_pkg.sv",
    "rtl/slice/eq_slice_fir.sv",
    "rtl/slice/eq_slice_cma.sv",
    "rtl/slice/eq_slice_fourth.sv",
    "rtl/slice/eq_slice_derotate.sv",
    "rtl/slice/eq_slice_slicer.sv",
    "rtl/slice/eq_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mindoro_eq_tb",
    "files": [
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
      "rtl/top/mindoro_eq.sv",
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
      "+test=registers"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice_0"
  },
  "spec": "doc/specification.rst",
  "model": "model/eq_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/eq_slice.sdc"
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
