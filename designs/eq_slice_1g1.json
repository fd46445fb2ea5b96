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
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "eq_slice_tb",
    "files": [
      "tb/eq_tb_pkg.sv",
      "tb/eq_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=valid",
      "+test=workload",
      "+test=random",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ],
    "timescale": "1ns/1ps"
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
