# Pixel partition, implementation

# Core clock, at the product's 12 ns unless a speed grade sets core_period first
if {![info exists core_period]} {
  set core_period 12.0
}
create_clock -name clk -period $core_period [get_ports clk]

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
source constraints/spc_pixel_ports.sdc

# Test pins stay free here, so that repair also sees the shift paths at the core clock
set_input_delay {*}$outside -max $top_share [get_ports {test_mode scan_en}]
set_input_delay {*}$outside -min 0.0 [get_ports {test_mode scan_en}]
