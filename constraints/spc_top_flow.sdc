# Top level, implementation

# Core clock, at the product's 12 ns unless a speed grade sets core_period first
if {![info exists core_period]} {
  set core_period 12.0
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
source constraints/spc_top_ports.sdc

# test_mode and scan_en are held by case analysis in every sign-off mode. They
# stay free here, so that repair buffers them and sees the shift paths for
# hold, and only their own setup is dropped: it has nothing to meet.
set_false_path -setup -from [get_ports {test_mode scan_en}]
