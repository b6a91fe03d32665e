# Pixel partition, implementation

create_clock -name clk -period 12.0 [get_ports clk]

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
source constraints/spc_pixel_ports.sdc

# Test pins stay free here, so that repair also sees the shift paths at the core clock
set_input_delay {*}$outside -max $top_share [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -min 0.0 [get_ports {test_mode scan_en}]
