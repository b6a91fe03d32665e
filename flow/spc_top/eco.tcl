# Top level antenna ECO on the routed database

source flow/common/stage.tcl
source flow/spc_top/views.tcl
source flow/spc_top/settings.tcl
open_top_checkpoint $::env(STAGE_IN) {ss ff}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set reports $::env(FLOW_REPORTS)
set block [ord::get_db_block]

# Set the routing layers as the route stage did
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Read the nets over their ratio
# The open checker counts the gate area that the run-time LEFs give the macros'
# inputs, which the router's own check passes over, so the list comes from its
# report on the routed DEF.
set nets {}
set current ""
set file [open $::env(ECO_ANTENNA_REPORT)]
foreach line [split [read $file] \n] {
  if {[regexp {^Net: (\S+)} $line -> name]} {
    set current $name
  } elseif {[string match *VIOLATED* $line] && $current ne "" && $current ni $nets} {
    lappend nets $current
  }
}
close $file
puts "eco: [llength $nets] nets over their antenna ratio: $nets"

if {[llength $nets]} {
  # Put a diode below each macro input on those nets
  # The cell LEF gives the decap cells CLASS CORE, so remove_fillers leaves them and they go by master.
  remove_fillers
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} { odb::dbInst_destroy $inst }
  }
  global_route -start_incremental
  set diode_master [[ord::get_db] findMaster $antenna_diode]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set count 0
  foreach name $nets {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![[$inst getMaster] isBlock]} continue
      set box [$iterm getBBox]
      set diode [odb::dbInst_create $block $diode_master eco_antenna_diode_$count]
      $diode setLocation [$box xMin] [expr {[$box yMin] - 2 * $row_height}]
      $diode setPlacementStatus PLACED
      [$diode findITerm DIODE] connect $net
      puts "eco: diode [$diode getName] at [$inst getName]/[[$iterm getMTerm] getName] on $name"
      incr count
    }
    odb::dbWire_destroy [$net getWire]
  }
  detailed_placement
  global_connect
  check_placement -verbose

  # Route the touched nets again
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $route_iterations
  check_antennas -report_file $reports/eco_antennas.rpt

  # Fill the rows again
  fill_tie_padding sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__fill_1
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
}

# Repair the last setup misses on the extracted wires
# The flow's own timing read the event port paths kinder than flat timing over
# both levels, so a grade may repair here with a margin for that gap.
if {$eco_setup_margin ne ""} {
  set folder [file dirname $::env(STAGE_OUT)]
  foreach corner {ss ff} {
    set rules [expr {$corner eq "ss" ? $::env(KIT_RCX_MAX) : $::env(KIT_RCX_MIN)}]
    define_process_corner -ext_model_index 0 $rules
    extract_parasitics -ext_model_file $rules
    write_spef $folder/9_eco_$corner.spef
    read_spef -corner $corner $folder/9_eco_$corner.spef
  }
  read_sdc $::env(FLOW_SDC)
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3

  # Take the fill out and note each cell
  remove_fillers
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $fill_cells} { odb::dbInst_destroy $inst }
  }
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  # Repair setup, then hold where the repair took it below the margin
  global_route -start_incremental
  repair_timing -setup -setup_margin $eco_setup_margin
  with_output_to_variable text { report_worst_slack -min -digits 3 }
  if {![regexp {worst slack min ([-0-9.]+)} $text -> hold_slack]} { error "eco: no hold slack reported" }
  if {$hold_slack < $route_hold_margin} {
    repair_timing -hold -hold_margin $route_hold_margin
  }
  detailed_placement
  check_placement -verbose

  # Route again every net of a cell that was added, moved or resized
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
  puts "eco: [dict size $touched] nets routed again after the setup repair"
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_setup_drc.rpt -droute_end_iter $route_iterations
  check_antennas -report_file $reports/eco_setup_antennas.rpt

  # Fill the rows again
  fill_tie_padding sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__fill_1
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
}

save_checkpoint $::env(STAGE_OUT)
write_def [file dirname $::env(STAGE_OUT)]/9_eco.def
