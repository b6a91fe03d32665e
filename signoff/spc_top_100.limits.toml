# Top level limits, 100 MHz speed grade
kind = "block"
kit = "sky130hd"

# Twice the planned 13,000 cells of the top's own logic
cells = 26000

# Corners
[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# Static drop, this level's share of 3% per rail
[limits]
ir_drop_pct = 2.0

# Signals and grid up to met5
[routing]
top_layer = "met5"
top_supply_layer = "met5"

# Mask SRAM power for the drop analysis: 5 mW at 83.3 MHz, scaled with the clock
[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 6.0

# Core clock of the 100 MHz grade
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.36]

# Register port clock, asynchronous to clk
[[timing.clock]]
name = ["reg_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.36]

# Scan capture and shift at 20 MHz
[[timing.clock]]
name = ["*"]
modes = ["capture", "shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.36]

# Pixel array inputs and strobes
[[timing.port]]
name = ["px*"]
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 5.4]

# Event stream
[[timing.port]]
name = ["ev_*"]
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

# Register port, against reg_clk
[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Drivers and loads of every port
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# Sustained throughput, 1.56 million events per second at 10 ns
[[goal]]
figure = "bench_cycles_per_event"
max = 64.0

# The same die: outline about 3:1 around the partition row and the SRAM row
[[goal]]
figure = "die_area_um2"
max = 4916000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 2.8
max = 3.2
