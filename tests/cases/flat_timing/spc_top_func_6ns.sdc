# Top level, functional mode, clock cut to 6 ns

create_clock -name clk -period 6.0 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]

# Test pins are held in this mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
source constraints/spc_top_ports.sdc
