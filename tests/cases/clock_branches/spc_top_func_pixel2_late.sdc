# Top level, functional mode, u_pixel2 clocked 0.5 ns late

create_clock -name clk -period 12.0 [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]

# Hold the test pins off in functional mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
source constraints/spc_top_ports.sdc

# Delay the clock net into u_pixel2 by 0.5 ns.
# A set_clock_latency on u_pixel2/clk is not used, because the timer then takes 0.5 ns as an
# ideal arrival for every register below the pin and drops the partition's tree, which moves
# the copy about 5 ns early rather than 0.5 ns late.
set pixel2_clock [get_pins u_pixel2/clk]
set pixel2_driver [get_pins -of_objects [get_nets -of_objects $pixel2_clock] -filter "direction == output && is_hierarchical == 0"]
set pixel2_root [get_pins -of_objects [get_nets u_pixel2/clk] -filter "direction == input && is_hierarchical == 0"]
set_assigned_delay -net -from $pixel2_driver -to $pixel2_root 0.5
