# Top level flow settings

# Floorplan
set die_width 3840.0
set die_height 1280.0
set core_margin 10.0
set north_band 30.0
set pixel_cell spc_pixel
set pixel_channel 20.0
set sram_cell sky130_sram_1kbyte_1rw1r_32x256_8
set sram_row_y 50.0
set sram_channel 60.0
set sram_centre_channel 200.0
set macro_halo 2.0
set tap_distance 14.0

# Pins
set pin_layer met2
set pin_length 1.0
set south_pin_tracks 2

# Power grid
set rail_width 0.48
set strap4_width 1.6
set strap4_spacing 2.4
set strap4_pitch_target 45.0
set strap5_width 6.0
set strap5_pitch 54.4
set sram_strap_width 10.0
set band_strap_width 6.0
set south_strap_width 10.0

# Placement
set place_density 0.55
set sram_pin_buffer sky130_fd_sc_hd__buf_4
set sram_buffer_gap 4.0
set repair_margin 30

# Spares
# Every group holds this mix, a scan flop with reset and a tie cell, and is
# placed over the spread of its unit's cells, found by these instance names.
set spare_mix {inv_2 2 buf_4 1 nand2_2 1 nor2_2 1 nand4_1 1 nor4_1 2 a21o_2 1 a22o_2 1 mux2_2 1}
set spare_flop sdfrtp_1
set spare_tie conb_1
set spare_regions {
  register {u_register_port.access_address* u_register_port.read_hold*} 3
  event {u_fifo.ev_data* u_fifo.ev_valid*} 2
  control {u_control.* u_validation.* u_sequencer.* u_time_base.*} 5
  fifo {u_fifo.* u_builder.*} 11
  correction {u_correction.*} 83
  sorter {u_sorter.*} 2
  mask {u_mask_store.address* u_mask_store.write_data* u_mask_store.write_enable* u_mask_store.select*} 2
}
set spare_reach 20.0

# Clock tree
set clock_trunk_buffer sky130_fd_sc_hd__clkbuf_16
set clock_tap_buffer sky130_fd_sc_hd__clkbuf_8
# The trees that run in armed idle, from the taps and the always-on gate, are built of these
set idle_tree_buffers {sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
set always_tree_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
set clock_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set trunk_buffers 2
set trunk_first 20.0
set clock_cluster_size 24
set clock_cluster_diameter 60.0
# A clkbuf_2 in front of a partition clk pin adds 0.15 to 0.23 ns at ss, so a
# pin within about half of that of the target is left alone. The registers that
# talk to all four partitions need the four means within about 0.2 ns.
set clock_balance_buffer sky130_fd_sc_hd__clkbuf_2
set clock_balance_tolerance 0.08
set clock_balance_rounds 9
# A pin that lies a whole step early may take one delay cell for several buffers
set clock_pin_delay_cell ""
set clock_pin_delay_step 0.0
# The partition pins are held this far after the latest pin, because the top's
# latest boundary registers (the configuration write data behind the access
# gate, and the always-on registers behind their tree of small buffers) lie up
# to 0.5 ns after the partitions' mean at ss and cannot be made earlier by
# buffers. The early ones are delayed up to the new mean instead.
set clock_pin_lag 0.45
# A buffer in front of a boundary branch adds 0.15 to 0.25 ns at ss, so a
# register within 0.08 ns of its target is left alone.
set boundary_prefixes {ctl_ sts_ mask_ res_ cfg_}
set boundary_tolerance 0.08
set boundary_rounds 10
set boundary_leaf_buffer sky130_fd_sc_hd__clkbuf_4
set boundary_delay_below_gates 0
# Sign-off allows port registers 0.5 ns from the mean; balance them to within 0.2
set port_tolerance 0.2
# The clock stage's balance of the port registers held at 12 ns, so the routed
# stage adds no round of its own
set route_port_rounds 0
set sram_spine_gap 8.0
# The mask store's stage gate feeds the capture gates beside all eight SRAMs
set root_region_gates {u_mask_store.u_gate_stage.u_cell}
set sram_leaf_gap 4.0
set hold_margin 0.1
# Hold is repaired again on extracted wires after the routed boundary balance,
# where the flow's extraction was within 10 ps of sign-off's, so a smaller
# margin serves there.
set route_hold_margin 0.05

# Routing
set signal_layers met1-met5
set clock_layers met3-met5
set route_adjustments {met1 0.45 met2 0.35 met3 0.2 met4 0.2 met5 0.2}
set antenna_diode sky130_fd_sc_hd__diode_2
set route_iterations 64
set route_repair_margin 10
set route_repair_rounds 5
set eco_setup_margin ""
# Decap takes every gap of three sites or more, so fill_4 and fill_8 are left out
set fill_cells {sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6 sky130_fd_sc_hd__decap_4
  sky130_fd_sc_hd__decap_3 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# Scan
set scan_plain_flop {__df}
set scan_twin_flop {__sdf}
set scan_data_input D
set scan_data_pin SCD
set scan_enable_pin SCE
set scan_output_pin Q
set scan_port_buffer {sky130_fd_sc_hd__buf_2 A X}
set scan_serpentine_bin 10.0
set scan_clk_chains {0 1 2}
set scan_reg_clk_chains {3}
set scan_ends_off_boundary 0

# Speed grade
# A grade's own file sets only what differs from these settings.
if {[info exists ::env(TOP_GRADE_SETTINGS)]} {
  source $::env(TOP_GRADE_SETTINGS)
}
