include = "signoff/spc_pixel_100.limits.toml"
design = "designs/spc_pixel_100.json"

[files]
synth = "build/grade_100/spc_pixel/synth/spc_pixel.v"
def = "build/grade_100/spc_pixel/final/spc_pixel.def"
gds = "build/grade_100/spc_pixel/final/spc_pixel.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/grade_100/spc_pixel_func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/spc_pixel_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spc_pixel_shift.sdc"]

# Partition budgets, one set for all four placements
[[timing.port]]
name = ["px_*"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 5.9]

[[timing.port]]
name = ["ctl_*", "sts_*", "mask_*", "res_*", "cfg_*", "rst_n", "scan_in", "scan_out", "test_mode", "scan_en"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The top's testbench, with all four copies where they stand inside spc_top. Its inhibit run
# takes the place of the second random seed, since a bench holds twelve runs at most.
[[extra_bench]]
top = "spc_tb"
files = [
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
  "build/grade_100/src/rtl/top/spc_top.sv",
  "build/grade_100/src/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv",
  "build/grade_100/src/tb/spc_bench_if.sv",
  "build/grade_100/src/tb/spc_tb_pkg.sv",
  "build/grade_100/src/tb/spc_tests_pkg.sv",
  "build/grade_100/src/tb/spc_stall_pkg.sv",
  "build/grade_100/src/tb/spc_backlog_pkg.sv",
  "build/grade_100/src/tb/spc_port_checks.sv",
  "build/grade_100/src/tb/spc_tb.sv",
  "tests/gating/spc_gate_probe.sv",
  "tests/gating/spc_pixel_gating.sv",
  "tests/gating/spc_top_gating.sv"
]
plusargs = [
  "+test=workload +inhibit",
  "+test=stalls",
  "+test=registers",
  "+test=bands",
  "+test=validation",
  "+test=order",
  "+test=saturation",
  "+test=reset_core",
  "+test=reset_register",
  "+test=reset_both",
  "+test=inhibit +seed=2",
  "+test=random +seed=1"
]
timescale = "1ns/1ps"

# The clock gating rules, bound into the design. The main bench may not reach inside the design, so the
# rules run in a copy of its runs, which mutants and coverage take.
[[extra_bench]]
top = "spc_pixel_tb"
files = [
  "build/grade_100/src/tb/spc_bench_if.sv",
  "build/grade_100/src/tb/spc_tb_pkg.sv",
  "build/grade_100/src/tb/spc_pixel_tb.sv",
  "tests/gating/spc_gate_probe.sv",
  "tests/gating/spc_pixel_gating.sv"
]
plusargs = [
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
]
timescale = "1ns/1ps"

# A CONFIG or COL_INHIBIT_LO write swept across a frame's trigger and validation, with all four copies
# where they stand inside spc_top. Each frame must give the outcome of the old word alone or of the new word alone.
[[extra_bench]]
top = "spc_config_window_tb"
files = [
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
  "build/grade_100/src/rtl/top/spc_top.sv",
  "build/grade_100/src/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv",
  "tests/config_window/spc_config_window_pkg.sv",
  "tests/config_window/spc_config_window_tb.sv"
]
plusargs = [
  "+case=A +reg_phase=2.45 +period_ns=10",
  "+case=B +reg_phase=2.45 +period_ns=10",
  "+case=B +reg_phase=1.3 +pixel=0 +period_ns=10",
  "+case=C +reg_phase=2.45 +period_ns=10"
]
timescale = "1ns/1ps"
