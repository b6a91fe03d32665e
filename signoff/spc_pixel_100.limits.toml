# Pixel partition limits, 100 MHz speed grade
kind = "block"
kit = "sky130hd"

# Twice the planned 13,000 cells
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
ir_drop_pct = 1.0

# Partition routing and grid stay on met1 to met4
[routing]
top_layer = "met4"
top_supply_layer = "met4"

# Core clock of the 100 MHz grade
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.36]

# Scan capture and shift at 20 MHz
[[timing.clock]]
name = ["clk"]
modes = ["capture", "shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.36]

# Outline at 50% utilization with the late change's function and this grade's
# pipeline, under its pixel; the project's own check holds the utilization
[[goal]]
figure = "die_area_um2"
max = 220000
