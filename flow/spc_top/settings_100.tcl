# Top level settings of the 100 MHz grade

# Scan
# The stitch put chain 0's head among the mask capture registers beside the SRAMs,
# which the clock stage holds at the partitions' later mean, 0.593 ns after the
# port registers' mean at ss, past sign-off's 0.5 ns.
set scan_ends_off_boundary 1

# Clock tree
# At 10 ns the tap tree ended u_pixel2's clk pin 0.5 ns after u_pixel1's, and
# nine rounds of one clkbuf_2 left the outer pins 0.43 ns short of the target,
# so the grade takes three rounds more.
set clock_balance_rounds 12
# The outer partition clk pins wait up to 1.5 ns at ss behind chains of clkbuf_2,
# which run in armed idle. Placed in front of a pin, a clkdlybuf4s50_1 gave
# 1.08 to 1.13 ns at ss for about twice a clkbuf_2's energy, so a pin still
# 1.2 ns early takes one.
set clock_pin_delay_cell sky130_fd_sc_hd__clkdlybuf4s50_1
set clock_pin_delay_step 1.2
# Correction lane 2's input gate was alone on its tap and 2.4 ns early at ss,
# and ten boundary rounds left its beat_valid register 1.04 ns early, so the
# grade takes more rounds. The delays stay below the lane gates, where they
# stop in armed idle.
set boundary_rounds 16
set boundary_delay_below_gates 1
# Extracted, the FIFO's control registers on ev_ready lay 0.4 ns before the
# mean, where the 4 ns that the event stream's budget leaves them missed setup
# by 0.15 ns. The routed stage delays them once more, to within 0.1 ns.
set port_tolerance 0.1
set route_port_rounds 2

# Timing ECO
# The router's hold repair left a dlygate4sd3_1 on two event outputs, which the
# flow's own timing read at -0.002 ns and flat timing over both levels at -0.027 ns.
set eco_setup_margin 0.1
