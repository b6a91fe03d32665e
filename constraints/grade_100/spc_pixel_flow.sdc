# Pixel partition of the 100 MHz grade, implementation

set core_period 10.0
source constraints/spc_pixel_flow.sdc
