# Top level routing

source flow/common/stage.tcl
source flow/spc_top/views.tcl
source flow/spc_top/settings.tcl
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

# Repair slew and load on the extracted wires. The router's antenna diodes and
# jumpers load nets after the last repair, so repair and route again until
# extraction finds none over the limits.
proc limit_violations {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -violators }
  regexp -all {VIOLATED} $text
}
set block [ord::get_db_block]
set spef [file dirname $::env(STAGE_OUT)]/8_route_ss.spef
define_process_corner -ext_model_index 0 $::env(KIT_RCX_MAX)
for {set round 1} {$round <= $route_repair_rounds} {incr round} {
  extract_parasitics -ext_model_file $::env(KIT_RCX_MAX)
  write_spef $spef
  read_spef -corner ss $spef
  set count [limit_violations]
  puts "route: round $round, $count pins over their slew or load limit"
  if {$count == 0} break
  unset -nocomplain before
  foreach inst [$block getInsts] {
    set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  global_route -start_incremental
  repair_design -slew_margin $route_repair_margin -cap_margin $route_repair_margin
  detailed_placement
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)] && $before($name) eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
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
check_antennas -report_file $reports/route_antennas.rpt

# Fill the rows
filler_placement $fill_cells
global_connect
check_placement -verbose

save_checkpoint $::env(STAGE_OUT)
write_def [file dirname $::env(STAGE_OUT)]/8_route.def
