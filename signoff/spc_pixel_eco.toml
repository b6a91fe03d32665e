include = "signoff/spc_pixel.limits.toml"
design = "designs/spc_pixel_eco.json"

[files]
synth = "build/eco/spc_pixel/synth/spc_pixel.v"
def = "build/eco/spc_pixel/final/spc_pixel.def"
gds = "build/eco/spc_pixel/final/spc_pixel.gds"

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
reason = "scan flops are swapped in after the floorplan and stitched after global placement, and the ECO appends its flops to the chain ends"

# The top's testbench, with all four copies where they stand inside spc_top. Its inhibit run
# takes the place of the second random seed, since a bench holds twelve runs at most.
[[extra_bench]]
top = "spc_tb"
files = [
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
  "build/eco/src/rtl/top/spc_top.sv",
  "build/eco/src/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv",
  "build/eco/src/tb/spc_bench_if.sv",
  "build/eco/src/tb/spc_tb_pkg.sv",
  "build/eco/src/tb/spc_tests_pkg.sv",
  "build/eco/src/tb/spc_port_checks.sv",
  "build/eco/src/tb/spc_tb.sv",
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

# Against the frozen routed partition
[frozen]
start = "build/spc_pixel/final/spc_pixel.def"
keep = ["pins", "pin_order", "outline", "placement"]
except = [
  # Frozen gates whose outputs the ECO gave to new drivers, and the cones behind them that then drive nothing,
  # as the ECO's removal report (reports/eco_removed.txt) lists them. Repair buffers get new numbers when the
  # frozen partition is laid out again, so compare this list with that report after such a rebuild.
  "_03404_", "_03405_", "_03418_", "_03419_", "_03422_", "_03423_", "_03424_", "_03425_",
  "_03426_", "_03428_", "_03429_", "_03430_", "_03431_", "_03432_", "_03433_", "_03434_",
  "_03436_", "_03437_", "_03439_", "_03443_", "_03444_", "_03445_", "_03446_", "_03447_",
  "_03448_", "_03449_", "_03450_", "_03451_", "_03452_", "_03453_", "_03454_", "_03455_",
  "_03456_", "_03457_", "_03458_", "_03459_", "_03460_", "_03462_", "_03463_", "_03464_",
  "_03465_", "_03466_", "_03468_", "_03469_", "_03470_", "_03471_", "_03472_", "_03473_",
  "_03474_", "_03475_", "_03476_", "_03477_", "_03478_", "_03479_", "_03480_", "_03481_",
  "_03482_", "_03483_", "_03484_", "_03485_", "_03486_", "_03487_", "_03488_", "_03489_",
  "_03490_", "_03491_", "_03582_", "_05996_", "_05997_", "_05998_", "_05999_", "_06001_",
  "_06002_", "_06004_", "_06005_", "_06007_", "_06008_", "_06010_", "_06011_", "_06013_",
  "_06014_", "_06016_", "_06017_", "_06019_", "_06020_", "_06022_", "_06023_", "_06025_",
  "_06026_", "_06028_", "_06029_", "_06031_", "_06032_", "_06034_", "_06035_", "_06037_",
  "_06038_", "_06040_", "_06041_", "_06043_", "_06044_", "_06070_", "_06071_", "_06072_",
  "_06073_", "_06075_", "_06076_", "_06078_", "_06079_", "_06081_", "_06082_", "_06083_",
  "_06084_", "_06085_", "_06086_", "_06087_", "_06089_", "_06090_", "_06091_", "_06092_",
  "_06093_", "_06094_", "_06095_", "_06096_", "_06097_", "_06098_", "_06099_", "_06100_",
  "_06101_", "_06102_", "_06103_", "_06104_", "_06105_", "_06106_", "_06107_", "_06108_",
  "_06109_", "_06110_", "_06111_", "_06112_", "_06113_", "_06114_", "_06115_", "_06116_",
  "_06117_", "_06118_", "_06119_", "_06120_", "_06121_", "_06122_", "_06123_", "_06124_",
  "_06125_", "_06126_", "_06127_", "_06128_", "_06129_", "_06130_", "_06131_", "_06132_",
  "_06133_", "_06134_", "_06135_", "_06136_", "_06137_", "_06138_", "_06139_", "_06140_",
  "_06141_", "_06142_", "_06143_", "_06144_", "_06145_", "_06146_", "_06147_", "_06159_",
  "_06160_", "_06161_", "_06162_", "_06163_", "rebuffer620", "rebuffer621", "rebuffer651", "rebuffer827",
]
reason = "the ECO removes the frozen cones that its new drivers replace, with their antenna diodes; no other frozen cell is moved or removed"

# Cells and routes of the ECO. The specification estimates 547 cells for the change. The bound is twice
# that, for the synthesized cones and the buffers that repair adds on the new wires, and each new cell
# may touch about five nets.
[[goal]]
figure = "cells_added"
max = 1094

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2735

# The clock gating rules, bound into the design. The main bench may not reach inside the design, so the
# rules run in a copy of its runs, which mutants and coverage take.
[[extra_bench]]
top = "spc_pixel_tb"
files = [
  "build/eco/src/tb/spc_bench_if.sv",
  "build/eco/src/tb/spc_tb_pkg.sv",
  "build/eco/src/tb/spc_pixel_tb.sv",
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
  "build/eco/src/rtl/top/spc_top.sv",
  "build/eco/src/tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv",
  "tests/config_window/spc_config_window_pkg.sv",
  "tests/config_window/spc_config_window_tb.sv"
]
plusargs = [
  "+case=A +reg_phase=2.45",
  "+case=B +reg_phase=2.45",
  "+case=B +reg_phase=1.3 +pixel=0",
  "+case=C +reg_phase=2.45"
]
timescale = "1ns/1ps"
