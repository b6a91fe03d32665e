# Top level of the 100 MHz grade, implementation

set core_period 10.0

# Chain ends into the partitions pass the top unregistered. A partition takes
# 6 ns of the 10-ns period at its scan inputs and the top's buffers need about
# 1.2 ns, as at 12 ns, so the top's scan pins on clk get 4.8 ns here.
set scan_port_delay 4.8
source constraints/spc_top_flow.sdc
