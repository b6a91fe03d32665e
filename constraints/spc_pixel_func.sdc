# Pixel partition, functional mode

# Core clock, at the product's 12 ns unless a speed grade sets core_period first
if {![info exists core_period]} {
  set core_period 12.0
}
create_clock -name clk -period $core_period [get_ports clk]

# Test pins are held in this mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
source constraints/spc_pixel_ports.sdc
