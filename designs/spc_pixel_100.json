{
  "top": "spc_pixel",
  "files": [
    "build/grade_100/src/rtl/spc_pkg.sv",
    "build/grade_100/src/rtl/common/clock_gate.sv",
    "build/grade_100/src/rtl/common/reset_sync.sv",
    "build/grade_100/src/rtl/common/bit_sync.sv",
    "build/grade_100/src/rtl/pixel/pixel_capture.sv",
    "build/grade_100/src/rtl/pixel/trigger_tree.sv",
    "build/grade_100/src/rtl/pixel/tdc_decoder.sv",
    "build/grade_100/src/rtl/pixel/row_mask.sv",
    "build/grade_100/src/rtl/pixel/popcount_tree.sv",
    "build/grade_100/src/rtl/pixel/bin_accumulator.sv",
    "build/grade_100/src/rtl/pixel/result_port.sv",
    "build/grade_100/src/rtl/pixel/pixel_config.sv",
    "build/grade_100/src/rtl/pixel/pixel_control.sv",
    "build/grade_100/src/rtl/pixel/spc_pixel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "spc_pixel_tb",
    "files": [
      "build/grade_100/src/tb/spc_bench_if.sv",
      "build/grade_100/src/tb/spc_tb_pkg.sv",
      "build/grade_100/src/tb/spc_pixel_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload +inhibit",
      "+test=inhibit",
      "+test=reset +seed=1",
      "+test=reset +seed=2",
      "+test=frames",
      "+test=config",
      "+test=credit",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=reset +seed=3 +test_mode",
      "+test=random +seed=4 +test_mode"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/grade_100/src/tb/spc_tb_pkg.sv",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/spc_pixel/settings.tcl",
    "sdc": [
      "constraints/grade_100/spc_pixel_func.sdc"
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
