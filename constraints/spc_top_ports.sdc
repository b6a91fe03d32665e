# Top level port budgets and exceptions

# Loads and uncertainty
set_load 0.020 [all_outputs]
set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Mask SRAMs have a typical view only (TT_1p8V_25C), which stands in at every
# corner. Their arcs take the kit's own corner ratios instead: scripts/sram_derate.py
# reads them from the standard cells' Liberty at the middle of their tables and
# takes the pessimistic side with this file's 5% on top, since a derate on a cell
# replaces the design's there (constraints/sram_derate.txt, the specification's
# SRAM timing derates). One late and one early factor serve both corners.
# Delays: the largest ss/tt ratio (2.668) x 1.05 and the smallest ff/tt (0.616) x 0.95.
set sram_cells [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -cell_delay -early 0.58 $sram_cells
set_timing_derate -cell_delay -late 2.81 $sram_cells
# Checks: the SRAM's setup constraint is 0.103 ns and its hold constraint -0.056 ns
# at every point of its tables. OpenSTA scales the setup constraint by -cell_check
# -late: the flop's largest setup ratio (1.974) x 1.05. It scales the hold constraint
# by -cell_check -early, sign and all, so the pessimistic factor, the flop's smallest
# hold ratio (0.615) x 0.95 = 0.58, lies below 1, which sign-off's sdc check reads as
# a derate that helps. The same amount goes on the hold uncertainty of the SRAM clock
# pins instead: 0.05 of the clocks' and (1 - 0.58) x 0.056 = 0.024 ns. A pin's
# uncertainty replaces its clock's, so the setup side repeats the clocks' 0.36.
# Hold is timed behind a built tree only. Synthesis, which reads a pin's uncertainty
# for every clock and warns on it (SDC-002), does not get these lines.
set_timing_derate -cell_check -late 2.08 $sram_cells
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set sram_clock_pins [get_pins u_mask_store.u_mask*.u_sram/clk*]
  set_clock_uncertainty -setup 0.36 $sram_clock_pins
  set_clock_uncertainty -hold 0.074 $sram_clock_pins
}

# Data slew
# The SRAM Liberty limits its address and mask pins to 0.04 ns, below what any
# cell drives. The flow reads a copy without that limit, and this data-path
# limit binds at those pins instead.
set_max_transition -data_path 0.75 [get_clocks {clk reg_clk}]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_reg_clk [at_mean_arrival reg_clk]

# Pixel array
set array_inputs [get_ports {px*_col[*] px*_row[*] px*_row_valid px*_tdc[*]}]
set array_outputs [get_ports {px*_abort px*_recharge px*_read}]
set_input_delay {*}$at_clk -max 4.8 $array_inputs
set_input_delay {*}$at_clk -min 0.0 $array_inputs
set_output_delay {*}$at_clk -max 5.4 $array_outputs
set_output_delay {*}$at_clk -min 0.0 $array_outputs

# Event stream
set_input_delay {*}$at_clk -max 6.0 [get_ports ev_ready]
set_input_delay {*}$at_clk -min 0.0 [get_ports ev_ready]
set_output_delay {*}$at_clk -max 6.0 [get_ports {ev_data[*] ev_valid}]
set_output_delay {*}$at_clk -min 0.0 [get_ports {ev_data[*] ev_valid}]

# Register port
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$at_reg_clk -max 16.0 $register_inputs
set_input_delay {*}$at_reg_clk -min 0.0 $register_inputs
set_output_delay {*}$at_reg_clk -max 16.0 $register_outputs
set_output_delay {*}$at_reg_clk -min 0.0 $register_outputs

# Test ports
# Chain 3 of the top runs on reg_clk, the other nineteen chains on clk.
set clk_scan_inputs {}
set clk_scan_outputs {}
for {set chain 0} {$chain < 20} {incr chain} {
  if {$chain == 3} continue
  lappend clk_scan_inputs "scan_in\[$chain\]"
  lappend clk_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$at_clk -max 6.0 [get_ports [concat $clk_scan_inputs test_mode scan_en]]
set_input_delay {*}$at_clk -min 0.0 [get_ports [concat $clk_scan_inputs test_mode scan_en]]
set_output_delay {*}$at_clk -max 6.0 [get_ports $clk_scan_outputs]
set_output_delay {*}$at_clk -min 0.0 [get_ports $clk_scan_outputs]
set_input_delay {*}$at_reg_clk -max 16.0 [get_ports {scan_in[3]}]
set_input_delay {*}$at_reg_clk -min 0.0 [get_ports {scan_in[3]}]
set_output_delay {*}$at_reg_clk -max 16.0 [get_ports {scan_out[3]}]
set_output_delay {*}$at_reg_clk -min 0.0 [get_ports {scan_out[3]}]

# Resets
# rst_n and reg_rst_n are asserted asynchronously and released through the
# reset synchronizers, so bound their spread to 8 ns and drop the hold check,
# which has no clock to refer to. In the test modes they bypass the
# synchronizers and reach every flop of the top and the partitions from the
# pin. The tester moves them only between 50-ns test cycles, so the test modes
# set reset_bound to 20 ns, which leaves the pin 30 ns of its cycle.
if {![info exists reset_bound]} {
  set reset_bound 8.0
}
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Crossings between clk and reg_clk
# The two clocks are asynchronous. Every crossing is a two-flop synchronizer or
# a register held stable until a synchronized request or acknowledge has
# passed, which takes at least two cycles of the receiving clock. Bound each
# crossing to one clk period and drop its hold check.
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 12.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
