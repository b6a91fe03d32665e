include = "signoff/spc_top.limits.toml"
design = "designs/spc_top.json"

[files]
synth = "build/spc_top/synth/spc_top.v"
def = "build/spc_top/final/spc_top.def"
gds = "build/spc_top/final/spc_top.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/spc_top_func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/spc_top_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/spc_top_shift.sdc"]

# Mask memories
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/spc_top/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
lib = { typical = "build/spc_top/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib" }
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.sv"]

# Pixel partitions
[[macro]]
name = "spc_pixel"
lef = "build/spc_top/views/spc_pixel.lef"
gds = "build/spc_pixel/final/spc_pixel.gds"
lib = { slow = "build/spc_pixel/views/spc_pixel_ss_100C_1v60.lib", typical = "build/spc_pixel/views/spc_pixel_tt_025C_1v80.lib", fast = "build/spc_pixel/views/spc_pixel_ff_n40C_1v95.lib" }

[[timing.macro_pin]]
name = ["u_mask_store.u_mask*.u_sram/addr0*", "u_mask_store.u_mask*.u_sram/addr1*", "u_mask_store.u_mask*.u_sram/wmask0*"]
reason = "the SRAM Liberty limits these pins to 0.04 ns of slew, which no cell drives; the SDC's data-path limit of 0.75 ns holds them"

# Scan chain ends, against the chain's clock
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func", "capture", "shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

# Test modes keep the functional budgets
[[timing.port]]
name = ["px*"]
modes = ["capture", "shift"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 5.4]

[[timing.port]]
name = ["ev_*"]
modes = ["capture", "shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["capture", "shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan chains are stitched after placement"
