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
# Extracted, the FIFO's control registers on ev_ready lay 0.4 ns before the
# mean, where the 4 ns that the event stream's budget leaves them missed setup
# by 0.15 ns. The routed stage delays them once more, to within 0.1 ns.
set port_tolerance 0.1
set route_port_rounds 2
