{
  "top": "spc_top",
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
    "build/grade_100/src/rtl/pixel/spc_pixel.sv",
    "build/grade_100/src/rtl/top/mask_sram.sv",
    "build/grade_100/src/rtl/top/mask_store.sv",
    "build/grade_100/src/rtl/top/register_port.sv",
    "build/grade_100/src/rtl/top/control_regs.sv",
    "build/grade_100/src/rtl/top/time_base.sv",
    "build/grade_100/src/rtl/top/sequencer.sv",
    "build/grade_100/src/rtl/top/die_validation.sv",
    "build/grade_100/src/rtl/top/timestamp_sorter.sv",
    "build/grade_100/src/rtl/top/correction_lane.sv",
    "build/grade_100/src/rtl/top/saturation_correction.sv",
    "build/grade_100/src/rtl/top/event_builder.sv",
    "build/grade_100/src/rtl/top/event_fifo.sv",
    "build/grade_100/src/rtl/top/spc_top.sv"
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
      "build/grade_100/src/tb/spc_bench_if.sv",
      "build/grade_100/src/tb/spc_tb_pkg.sv",
      "build/grade_100/src/tb/spc_tests_pkg.sv",
      "build/grade_100/src/tb/spc_stall_pkg.sv",
      "build/grade_100/src/tb/spc_backlog_pkg.sv",
      "build/grade_100/src/tb/spc_port_checks.sv",
      "build/grade_100/src/tb/spc_tb.sv"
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
  "model": "build/grade_100/src/tb/spc_tb_pkg.sv",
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
