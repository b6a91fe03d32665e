# Top level, scan capture

create_clock -name clk -period 50.0 [get_ports clk]
create_clock -name reg_clk -period 50.0 [get_ports reg_clk]

# Hold the test pins for capture, with resets straight from their pins
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
# Bound the resets for the test cycle
set reset_bound 20.0
source constraints/spc_top_ports.sdc
