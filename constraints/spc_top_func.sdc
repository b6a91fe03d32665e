# Top level, functional mode

create_clock -name clk -period 12.0 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]

# Hold the test pins off in functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
source constraints/spc_top_ports.sdc
