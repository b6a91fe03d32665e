# Pixel partition port budgets

# Loads, derates and uncertainty
set_load 0.020 [all_outputs]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_clock_uncertainty -setup 0.36 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Pixel array, the array's budget plus 0.5 ns for the top's buffer and wire
set array_inputs [get_ports -filter "direction == input" px_*]
set array_outputs [get_ports -filter "direction == output" px_*]
set_input_delay {*}$outside -max [expr {4.8 + 0.5}] $array_inputs
set_input_delay {*}$outside -min 0.0 $array_inputs
set_output_delay {*}$outside -max [expr {5.4 + 0.5}] $array_outputs
set_output_delay {*}$outside -min 0.0 $array_outputs

# Top interfaces, of which the top takes 60% of the period
set top_share [expr {0.6 * [get_property [get_clocks clk] period]}]
set top_inputs [get_ports {ctl_* mask_* res_ready cfg_sel cfg_we cfg_addr[*] cfg_wdata[*]}]
set top_outputs [get_ports {sts_* res_valid res_data[*] cfg_rdata[*]}]
set_input_delay {*}$outside -max $top_share $top_inputs
set_input_delay {*}$outside -min 0.0 $top_inputs
set_output_delay {*}$outside -max $top_share $top_outputs
set_output_delay {*}$outside -min 0.0 $top_outputs

# Reset, aligned to clk by the top
set_input_delay {*}$outside -max $top_share [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Scan chain ends, registered at the top like the other interfaces
set_input_delay {*}$outside -max $top_share [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $top_share [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
