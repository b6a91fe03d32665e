{
  "top": "spc_top",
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
    "rtl/pixel/spc_pixel.sv",
    "rtl/top/mask_sram.sv",
    "rtl/top/mask_store.sv",
    "rtl/top/register_port.sv",
    "rtl/top/control_regs.sv",
    "rtl/top/time_base.sv",
    "rtl/top/sequencer.sv",
    "rtl/top/die_validation.sv",
    "rtl/top/timestamp_sorter.sv",
    "rtl/top/correction_lane.sv",
    "rtl/top/saturation_correction.sv",
    "rtl/top/event_builder.sv",
    "rtl/top/event_fifo.sv",
    "rtl/top/spc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.0,
      "target_ns": 12.0
    },
    {
      "port": "reg_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "spc_tb",
    "files": [
      "tb/spc_bench_if.sv",
      "tb/spc_tb_pkg.sv",
      "tb/spc_tests_pkg.sv",
      "tb/spc_port_checks.sv",
      "tb/spc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=registers",
      "+test=bands",
      "+test=validation",
      "+test=order",
      "+test=saturation",
      "+test=reset_core",
      "+test=reset_register",
      "+test=reset_both",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/spc_tb_pkg.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "spc_pixel"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/spc_top/settings.tcl",
    "sdc": [
      "constraints/spc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_event",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}