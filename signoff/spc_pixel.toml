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

# Partition bench at the partition's own ports
[[extra_bench]]
top = "spc_pixel_tb"
files = ["tb/spc_bench_if.sv", "tb/spc_tb_pkg.sv", "tb/spc_pixel_tb.sv"]
plusargs = ["+test=reset +seed=1", "+test=reset +seed=2", "+test=frames", "+test=config", "+test=credit", "+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3", "+test=reset +seed=3 +test_mode", "+test=random +seed=4 +test_mode"]
