# Pixel partition flow settings

# Floorplan
set die_width 880.0
set die_height 193.12
set core_margin 5.0
set tap_distance 14.0
set edge_keepout_depth 5.44
set utilization_target 50.0
set utilization_headroom 12.0
set utilization_tolerance 1.0

# Pins
set north_ports {px_*}
set centre_port clk
set pin_layer met2
set pin_length 1.0
set routing_layers met1-met4

# Power grid
set rail_width 0.48
set strap_layer met4
set strap_width 1.6
set strap_pitch 55.2
set strap_offset 27.6

# Placement
set place_density 0.60

# Spare cells
set spare_library sky130_fd_sc_hd__
set spare_gates {inv_2 2 buf_4 1 nand2_2 1 nor2_2 1 nand4_1 1 nor4_1 2 a21o_2 1 a22o_2 1 mux2_2 1}
set spare_flop sdfrtp_1
set spare_tie conb_1
# Groups in each region, a region being the unit of the same name without u_
set spare_groups {trigger 2 tdc 2 row_mask 2 popcount 2 accumulator 2 result 1}

# Scan
set scan_chains 4
set scan_serpentine_bin 10.0
set scan_plain_flop {__df}
set scan_twin_flop {__sdf}
set scan_data_pin SCD
set scan_enable_pin SCE
set scan_output_pin Q
set scan_port_buffer {sky130_fd_sc_hd__buf_2 A X}

# Clock tree
set cts_root_buffer sky130_fd_sc_hd__clkbuf_16
set cts_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
set port_register_spread 0.3
set hold_margin 0.1

# Routing
set routing_adjustments {met1 0.6 met2 0.45 met3 0.2 met4 0.15}
set clock_layers met3-met4
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_margin 30

# Fill, decap wherever three sites or more are free
set decap_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3}
set fill_cells {sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# Speed grade
# A grade's own file sets only what differs from these settings.
if {[info exists ::env(PIXEL_GRADE_SETTINGS)]} {
  source $::env(PIXEL_GRADE_SETTINGS)
}
