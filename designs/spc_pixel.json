{
  "top": "spc_pixel",
  "files": [
    "rtl/spc_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/bit_sync.sv",
    "rtl/pixel/pixel_capture.sv",
    "rtl/pixel/trigger_tree.sv",
    "rtl/pixel/tdc_decoder.sv",
    "rtl/pixel/row_mask.sv",
    "rtl/pixel/popcount_tree.sv",
    "rtl/pixel/bin_accumulator.sv",
    "rtl/pixel/result_port.sv",
    "rtl/pixel/pixel_config.sv",
    "rtl/pixel/pixel_control.sv",
    "rtl/pixel/spc_pixel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.0,
      "target_ns": 12.0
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
      "tb/spc_bench_if.sv",
      "tb/spc_tb_pkg.sv",
      "tb/spc_pixel_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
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
  "model": "tb/spc_tb_pkg.sv",
  "macros": [],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/spc_pixel/settings.tcl",
    "sdc": [
      "constraints/spc_pixel_func.sdc"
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
