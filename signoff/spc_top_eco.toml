include = "signoff/spc_top.limits.toml"
design = "designs/spc_top_eco.json"

# The top's own netlist and layout are the frozen ones, with the ECO partition merged into the GDS
[files]
synth = "build/spc_top/synth/spc_top.v"
def = "build/eco/spc_top/final/spc_top.def"
gds = "build/eco/spc_top/final/spc_top.gds"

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

# Pixel partitions, after the ECO
[[macro]]
name = "spc_pixel"
lef = "build/eco/spc_top/views/spc_pixel.lef"
gds = "build/eco/spc_pixel/final/spc_pixel.gds"
lib = { slow = "build/eco/spc_pixel/views/spc_pixel_ss_100C_1v60.lib", typical = "build/eco/spc_pixel/views/spc_pixel_tt_025C_1v80.lib", fast = "build/eco/spc_pixel/views/spc_pixel_ff_n40C_1v95.lib" }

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

# Feed points at both ends of every met5 strap, on the west and east edges
[power]
sources.VPWR = [["met5", 5.000, 26.190], ["met5", 3835.000, 26.190], ["met5", 5.000, 59.760], ["met5", 3835.000, 59.760], ["met5", 5.000, 520.020], ["met5", 3835.000, 520.020], ["met5", 3.000, 550.280], ["met5", 3837.000, 550.280], ["met5", 3.000, 604.680], ["met5", 3837.000, 604.680], ["met5", 3.000, 659.080], ["met5", 3837.000, 659.080], ["met5", 3.000, 713.480], ["met5", 3837.000, 713.480], ["met5", 3.000, 767.880], ["met5", 3837.000, 767.880], ["met5", 3.000, 822.280], ["met5", 3837.000, 822.280], ["met5", 3.000, 876.680], ["met5", 3837.000, 876.680], ["met5", 3.000, 931.080], ["met5", 3837.000, 931.080], ["met5", 3.000, 985.480], ["met5", 3837.000, 985.480], ["met5", 3.000, 1039.880], ["met5", 3837.000, 1039.880], ["met5", 3.000, 1094.280], ["met5", 3837.000, 1094.280], ["met5", 3.000, 1148.680], ["met5", 3837.000, 1148.680], ["met5", 3.000, 1203.080], ["met5", 3837.000, 1203.080], ["met5", 3.000, 1245.080], ["met5", 3837.000, 1245.080]]
sources.VGND = [["met5", 5.000, 48.100], ["met5", 3835.000, 48.100], ["met5", 5.000, 531.680], ["met5", 3835.000, 531.680], ["met5", 3.000, 577.480], ["met5", 3837.000, 577.480], ["met5", 3.000, 631.880], ["met5", 3837.000, 631.880], ["met5", 3.000, 686.280], ["met5", 3837.000, 686.280], ["met5", 3.000, 740.680], ["met5", 3837.000, 740.680], ["met5", 3.000, 795.080], ["met5", 3837.000, 795.080], ["met5", 3.000, 849.480], ["met5", 3837.000, 849.480], ["met5", 3.000, 903.880], ["met5", 3837.000, 903.880], ["met5", 3.000, 958.280], ["met5", 3837.000, 958.280], ["met5", 3.000, 1012.680], ["met5", 3837.000, 1012.680], ["met5", 3.000, 1067.080], ["met5", 3837.000, 1067.080], ["met5", 3.000, 1121.480], ["met5", 3837.000, 1121.480], ["met5", 3.000, 1175.880], ["met5", 3837.000, 1175.880], ["met5", 3.000, 1230.280], ["met5", 3837.000, 1230.280], ["met5", 3.000, 1260.040], ["met5", 3837.000, 1260.040]]

# Resets and crossings between clk and reg_clk
[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["capture", "shift"]
reason = "in the test modes the resets bypass their synchronizers so that the tester drives them, and it moves them only between test cycles"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through its reset_sync"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "the register port reset is asserted asynchronously and released through its reset_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request_flag", "u_register_port.ack_flag"]
reason = "request and acknowledge flags of the four-phase handshake, each into a bit_sync of the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.reg_ready", "u_register_port.ready_delay[4]"]
reason = "each domain's ready flag, cleared by its own reset, into a bit_sync of the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.hold_address", "u_register_port.hold_write", "u_register_port.hold_write_data", "u_register_port.read_hold"]
reason = "request and read data are held from before the synchronized request or acknowledge that enables their capture until the handshake ends"

# Against the frozen routed top. Its DEF is taken over unchanged, and sign-off refuses a start equal to
# the final layout, so the netlist written with that DEF is the start and the cell kinds are compared.
[frozen]
start = "build/spc_top/final/spc_top.v"
keep = ["ports", "netlist", "clock_tree", "logic"]
reason = "the late change is made inside the partition, so the top's cells and connections stay as they are"

# The top's own cells are not touched. Moves and wires are not measured against a netlist; the top's
# DEF is the frozen file itself, and make eco-top records its checksum beside the merged GDS.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The clock gating rules, bound into the design. The main bench may not reach inside the design, so the
# rules run in a copy of its runs, which mutants and coverage take.
[[extra_bench]]
top = "spc_tb"
files = [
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
  "+test=inhibit +seed=2",
  "+test=reset_core",
  "+test=reset_register",
  "+test=reset_both",
  "+test=random +seed=1"
]
timescale = "1ns/1ps"

# A CONFIG or COL_INHIBIT_LO write swept across a frame's trigger and validation at several phases of
# reg_clk against clk. Each frame must give the outcome of the old word alone or of the new word alone.
[[extra_bench]]
top = "spc_config_window_tb"
files = [
  "tests/config_window/spc_config_window_pkg.sv",
  "tests/config_window/spc_config_window_tb.sv"
]
plusargs = [
  "+case=A +reg_phase=2.45",
  "+case=A +reg_phase=0.7 +pixel=0",
  "+case=A +reg_phase=3.7",
  "+case=B +reg_phase=2.45",
  "+case=B +reg_phase=1.3 +pixel=0",
  "+case=B +reg_phase=3.1 +pixel=3",
  "+case=C +reg_phase=2.45",
  "+case=C +reg_phase=0.3 +pixel=0",
  "+case=C +reg_phase=3.7 +pixel=1"
]
timescale = "1ns/1ps"
