{
  "top": "spc_top",
  "files": [
    "build/metal/src/rtl/spc_pkg.sv",
    "build/metal/src/rtl/common/clock_gate.sv",
    "build/metal/src/rtl/common/reset_sync.sv",
    "build/metal/src/rtl/common/bit_sync.sv",
    "build/metal/src/rtl/pixel/pixel_capture.sv",
    "build/metal/src/rtl/pixel/trigger_tree.sv",
    "build/metal/src/rtl/pixel/tdc_decoder.sv",
    "build/metal/src/rtl/pixel/row_mask.sv",
    "build/metal/src/rtl/pixel/popcount_tree.sv",
    "build/metal/src/rtl/pixel/bin_accumulator.sv",
    "build/metal/src/rtl/pixel/result_port.sv",
    "build/metal/src/rtl/pixel/pixel_config.sv",
    "build/metal/src/rtl/pixel/pixel_control.sv",
    "build/metal/src/rtl/pixel/spc_pixel.sv",
    "build/metal/src/rtl/top/mask_sram.sv",
    "build/metal/src/rtl/top/mask_store.sv",
    "build/metal/src/rtl/top/register_port.sv",
    "build/metal/src/rtl/top/control_regs.sv",
    "build/metal/src/rtl/top/time_base.sv",
    "build/metal/src/rtl/top/sequencer.sv",
    "build/metal/src/rtl/top/die_validation.sv",
    "build/metal/src/rtl/top/timestamp_sorter.sv",
    "build/metal/src/rtl/top/correction_lane.sv",
    "build/metal/src/rtl/top/saturation_correction.sv",
    "build/metal/src/rtl/top/event_builder.sv",
    "build/metal/src/rtl/top/event_fifo.sv",
    "build/metal/src/rtl/top/spc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
      "build/metal/src/tb/spc_bench_if.sv",
      "build/metal/src/tb/spc_tb_pkg.sv",
      "build/metal/src/tb/spc_tests_pkg.sv",
      "build/metal/src/tb/spc_stall_pkg.sv",
      "build/metal/src/tb/spc_backlog_pkg.sv",
      "build/metal/src/tb/spc_port_checks.sv",
      "build/metal/src/tb/spc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +inhibit",
      "+test=stalls +then=stall_bit",
      "+test=registers",
      "+test=bands",
      "+test=validation",
      "+test=order",
      "+test=saturation +then=abort_count",
      "+test=inhibit +seed=2",
      "+test=reset_core",
      "+test=reset_register +then=backlog",
      "+test=reset_both",
      "+test=random +seed=1"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "build/metal/src/tb/spc_tb_pkg.sv",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8",
    "spc_pixel"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/spc_top/settings.tcl",
    "sdc": [
      "constraints/grade_100/spc_top_func.sdc"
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
