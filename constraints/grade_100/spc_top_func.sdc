# Top level of the 100 MHz grade, functional mode

set core_period 10.0
source constraints/spc_top_func.sdc
