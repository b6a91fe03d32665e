# Top level routing

source flow/common/stage.tcl
source flow/spc_top/views.tcl
source flow/spc_top/settings.tcl
source flow/spc_top/boundary.tcl
open_top_checkpoint $::env(STAGE_IN) {ss ff}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set reports $::env(FLOW_REPORTS)

# Set the routing layers
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Pad tie cells, which break npc.2 beside some cells
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Route globally and repair
global_route -congestion_report_file $reports/route_congestion.rpt
repair_antennas $antenna_diode -iterations 5 -ratio_margin 30
estimate_parasitics -global_routing
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Route in detail
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_iterations
check_antennas -report_file $reports/route_antennas.rpt

# Record each cell's place and master
proc cell_states {block} {
  set states {}
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $states
}

# Route again every net of a cell that was added, moved or resized since the record
proc route_changes {block before} {
  global reports route_iterations
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched { odb::dbWire_destroy [$net getWire] }
  puts "route: [dict size $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_iterations
}

# Extract the slow corner, or both
proc extract_corners {folder corners} {
  foreach corner $corners {
    set rules [expr {$corner eq "ss" ? $::env(KIT_RCX_MAX) : $::env(KIT_RCX_MIN)}]
    define_process_corner -ext_model_index 0 $rules
    extract_parasitics -ext_model_file $rules
    write_spef $folder/8_route_$corner.spef
    read_spef -corner $corner $folder/8_route_$corner.spef
  }
}
set block [ord::get_db_block]
set folder [file dirname $::env(STAGE_OUT)]

# Balance the boundary registers again on the extracted wires
# The clock stage balances them at global route, which left some of them up to
# 0.2 ns early at ss once extracted. Those still early are delayed here, and
# the touched nets are routed again.
set report [open $reports/route_boundary.rpt w]
set pixel_clk_pins [get_pins -of_objects [get_cells -filter "ref_name == $pixel_cell" *] -filter "lib_pin_name == clk"]
read_internal_paths $pixel_cell {ss ff}
puts $report "boundary: [find_boundary_registers $pixel_clk_pins $boundary_prefixes] top registers on the ports $boundary_prefixes"
extract_corners $folder {ss ff}

# Balance the partition clk pins once more on the extracted wires
# The clock stage balances them on the placement estimate, and once extracted one
# pin lay up to 0.26 ns after the others, which put its copy's boundary registers
# over 0.3 ns from the mean of all copies. A pin earlier than the latest by over
# the tolerance gets one more buffer, before the boundary registers follow.
set arrivals [lmap pin $pixel_clk_pins { clock_pin_arrival $pin ss }]
set latest [tcl::mathfunc::max {*}$arrivals]
set before [cell_states $block]
global_route -start_incremental
set delayed 0
foreach pin $pixel_clk_pins arrival $arrivals {
  if {$latest - $arrival <= $clock_balance_tolerance} continue
  set name [string map {/ _} [get_full_name $pin]]
  insert_buffer -buffer_cell $clock_balance_buffer -load_pins $pin -buffer_name ${name}_routed_balance \
    -net_name ${name}_routed_balance
  incr delayed
}
puts $report "partition clk pins routed at ss [lmap value $arrivals { format %.3f $value }], $delayed delayed"
if {$delayed} {
  detailed_placement
  route_changes $block $before
  extract_corners $folder {ss ff}
} else {
  global_route -end_incremental
}
# Delay the early boundary registers in up to two rounds
# With the pins balanced again, the boundary registers of three copies lie early,
# and one round of delays left some of them 0.25 ns early.
for {set round 1} {$round <= 2} {incr round} {
  boundary_summary $pixel_clk_pins ff "routed $round" $report
  set needs [boundary_summary $pixel_clk_pins ss "routed $round" $report]
  set before [cell_states $block]
  global_route -start_incremental
  lassign [delay_early_registers $needs $boundary_tolerance boundary_route_delay_$round $clock_balance_buffer \
    $boundary_leaf_buffer] early delayed
  puts $report "boundary routed $round: $early registers early by over $boundary_tolerance ns at ss, $delayed nets delayed"

  # Repair hold only where the delays took it below the margin, because the
  # repair otherwise pads about 1,900 endpoints that meet hold narrowly.
  with_output_to_variable text { report_worst_slack -min -digits 3 }
  if {![regexp {worst slack min ([-0-9.]+)} $text -> hold_slack]} { error "route: no hold slack reported" }
  puts $report "boundary routed $round: worst hold slack $hold_slack ns after the delays"
  if {$delayed && $hold_slack < $route_hold_margin} {
    repair_timing -hold -hold_margin $route_hold_margin
    detailed_placement
  }
  route_changes $block $before
  extract_corners $folder {ss ff}
  if {!$delayed} break
}
boundary_summary $pixel_clk_pins ff rerouted $report
boundary_summary $pixel_clk_pins ss rerouted $report

# Delay the early event and scan port registers on the extracted wires
# The clock stage balances them on its own estimate, which a grade may find too
# far from extraction. The target is the mean of every register as extracted.
set port_names [port_register_names]
set port_target [mean_register_arrival ss]
puts $report "port registers: [dict size $port_names] on the event and scan ports, target [format %.3f $port_target] ns at ss"
for {set round 1} {$round <= $route_port_rounds} {incr round} {
  set needs {}
  foreach name [dict keys $port_names] {
    dict set needs $name [expr {$port_target - [clock_pin_arrival [dict get $::register_pins $name] ss]}]
  }
  set before [cell_states $block]
  global_route -start_incremental
  lassign [delay_early_registers $needs $port_tolerance port_route_delay_$round $clock_balance_buffer \
    $boundary_leaf_buffer] early delayed
  puts $report "port routed $round: $early registers early by over $port_tolerance ns at ss, $delayed nets delayed"
  with_output_to_variable text { report_worst_slack -min -digits 3 }
  if {![regexp {worst slack min ([-0-9.]+)} $text -> hold_slack]} { error "route: no hold slack reported" }
  if {$delayed && $hold_slack < $route_hold_margin} {
    repair_timing -hold -hold_margin $route_hold_margin
    detailed_placement
  }
  route_changes $block $before
  extract_corners $folder {ss ff}
  if {!$delayed} break
}
close $report
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair slew and load on the extracted wires. The router's antenna diodes and
# jumpers load nets after the last repair, so repair and route again until
# extraction finds none over the limits.
proc limit_violations {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  regexp -all {VIOLATED} $text
}
for {set round 1} {$round <= $route_repair_rounds} {incr round} {
  if {$round > 1} { extract_corners $folder ss }
  set count [limit_violations]
  puts "route: round $round, $count pins over their slew or load limit"
  if {$count == 0} break
  set before [cell_states $block]
  global_route -start_incremental
  repair_design -slew_margin $route_repair_margin -cap_margin $route_repair_margin

  # Repair setup after the slew repair, which can string weak buffers along a long
  # read-data wire and take a nanosecond from a path that met before it
  repair_timing -setup
  detailed_placement
  route_changes $block $before
}
check_antennas -report_file $reports/route_antennas.rpt

# Fill the rows
fill_tie_padding sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__fill_1
filler_placement $fill_cells
global_connect
check_placement -verbose

save_checkpoint $::env(STAGE_OUT)
write_def [file dirname $::env(STAGE_OUT)]/8_route.def
