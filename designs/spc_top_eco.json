{
  "top": "spc_top",
  "files": [
    "build/eco/src/rtl/spc_pkg.sv",
    "build/eco/src/rtl/common/clock_gate.sv",
    "build/eco/src/rtl/common/reset_sync.sv",
    "build/eco/src/rtl/common/bit_sync.sv",
    "build/eco/src/rtl/pixel/pixel_capture.sv",
    "build/eco/src/rtl/pixel/trigger_tree.sv",
    "build/eco/src/rtl/pixel/tdc_decoder.sv",
    "build/eco/src/rtl/pixel/row_mask.sv",
    "build/eco/src/rtl/pixel/popcount_tree.sv",
    "build/eco/src/rtl/pixel/bin_accumulator.sv",
    "build/eco/src/rtl/pixel/result_port.sv",
    "build/eco/src/rtl/pixel/pixel_config.sv",
    "build/eco/src/rtl/pixel/pixel_control.sv",
    "build/eco/src/rtl/pixel/spc_pixel.sv",
    "build/eco/src/rtl/top/mask_sram.sv",
    "build/eco/src/rtl/top/mask_store.sv",
    "build/eco/src/rtl/top/register_port.sv",
    "build/eco/src/rtl/top/control_regs.sv",
    "build/eco/src/rtl/top/time_base.sv",
    "build/eco/src/rtl/top/sequencer.sv",
    "build/eco/src/rtl/top/die_validation.sv",
    "build/eco/src/rtl/top/timestamp_sorter.sv",
    "build/eco/src/rtl/top/correction_lane.sv",
    "build/eco/src/rtl/top/saturation_correction.sv",
    "build/eco/src/rtl/top/event_builder.sv",
    "build/eco/src/rtl/top/event_fifo.sv",
    "build/eco/src/rtl/top/spc_top.sv"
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
      "build/eco/src/tb/spc_bench_if.sv",
      "build/eco/src/tb/spc_tb_pkg.sv",
      "build/eco/src/tb/spc_tests_pkg.sv",
      "build/eco/src/tb/spc_port_checks.sv",
      "build/eco/src/tb/spc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +inhibit",
      "+test=stalls",
      "+test=registers",
      "+test=bands",
      "+test=validation",
      "+test=order",
      "+test=saturation",
      "+test=inhibit +seed=2",
      "+test=reset_core",
      "+test=reset_register",
      "+test=reset_both",
      "+test=random +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/src/tb/spc_tb_pkg.sv",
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
