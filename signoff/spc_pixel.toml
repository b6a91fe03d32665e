include = "signoff/spc_pixel.limits.toml"
design = "designs/spc_pixel.json"

[files]
synth = "build/spc_pixel/synth/spc_pixel.v"
def = "build/spc_pixel/final/spc_pixel.def"
gds = "build/spc_pixel/final/spc_pixel.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/spc_pixel_func.sdc"]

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

# Spare configuration bits
[[allow]]
what = "unread_input"
names = ["cfg_wdata"]
reason = "the used configuration words hold 10 bits, and the upper bits stay free for spare registers of later changes"

# The top's testbench, with all four copies where they stand inside spc_top
[[extra_bench]]
top = "spc_tb"
files = [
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
  "rtl/top/spc_top.sv",
  "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv",
  "tb/spc_bench_if.sv",
  "tb/spc_tb_pkg.sv",
  "tb/spc_tests_pkg.sv",
  "tb/spc_port_checks.sv",
  "tb/spc_tb.sv",
  "tests/gating/spc_gate_probe.sv",
  "tests/gating/spc_pixel_gating.sv",
  "tests/gating/spc_top_gating.sv"
]
plusargs = [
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
]
timescale = "1ns/1ps"

# The clock gating rules, bound into the design. The main bench may not reach inside the design, so the
# rules run in a copy of its runs, which mutants and coverage take.
[[extra_bench]]
top = "spc_pixel_tb"
files = [
  "tb/spc_bench_if.sv",
  "tb/spc_tb_pkg.sv",
  "tb/spc_pixel_tb.sv",
  "tests/gating/spc_gate_probe.sv",
  "tests/gating/spc_pixel_gating.sv"
]
plusargs = [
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
]
timescale = "1ns/1ps"
