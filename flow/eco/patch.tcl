# Late change on the routed partition

source flow/common/stage.tcl
source flow/spc_pixel/settings.tcl
open_checkpoint $::env(STAGE_IN)
set reports $::env(FLOW_REPORTS)
set block [ord::get_db_block]

# Report the frozen layout's slack on its own routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Record the spares, which the change must leave as they are
proc spare_record {} {
  set record [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set pins [lmap iterm [$inst getITerms] {
      set net [$iterm getNet]
      list [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }]
    dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $record
}
set spares [spare_record]
puts "eco: [dict size $spares] spare cells"

# Take out the fill and the decap, which the fill stage puts back, and route incrementally from here on.
# remove_fillers leaves the decap, whose cells are of class CORE.
remove_fillers
set decaps [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] ni $decap_cells} continue; set inst }]
foreach inst $decaps { odb::dbInst_destroy $inst }
puts "eco: [llength $decaps] decap cells taken out"
set_routing_layers -signal $routing_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_route -start_incremental

# Edits from the plan, recording every net that they touch
set touched [dict create]
set new_cells {}

proc eco_net {name} {
  if {[[ord::get_db_block] findNet $name] ne "NULL"} { error "eco: net $name exists already" }
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco_cell {name master x y} {
  set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$cell eq "NULL"} { error "eco: cannot create $name of $master" }
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  lappend ::new_cells $cell
}

proc eco_pin {cell pin} {
  set inst [[ord::get_db_block] findInst $cell]
  if {$inst eq "NULL"} { error "eco: no cell $cell" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco: no pin $cell/$pin" }
  return $iterm
}

proc eco_disconnect {cell pin} {
  set iterm [eco_pin $cell $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} { error "eco: $cell/$pin is not connected" }
  dict set ::touched [$net getName] 1
  lappend ::loosened $cell
  $iterm disconnect
}

proc eco_connect {cell pin name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} { error "eco: no net $name for $cell/$pin" }
  set iterm [eco_pin $cell $pin]
  if {[$iterm getNet] ne "NULL"} { error "eco: $cell/$pin is connected already" }
  $iterm connect $net
  dict set ::touched $name 1
}

set loosened {}
set existing_nets [dict create]
foreach net [$block getNets] { dict set existing_nets [$net getName] 1 }
source $::env(ECO_EDITS)
puts "eco: [llength $new_cells] cells added, [dict size $touched] nets touched"

# Remove the frozen cells that now drive nothing, and the antenna diodes left alone on their nets
proc live_sink {net} {
  if {[llength [$net getBTerms]]} { return 1 }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::antenna_diode} { return 1 }
  }
  return 0
}

set removed {}
set work $loosened
while {[llength $work]} {
  set inst [$block findInst [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$inst eq "NULL" || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]} continue
  set master [$inst getMaster]
  if {[regexp {__s?e?df|dlclkp} [$master getName]]} continue
  set outputs [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }]
  if {![llength $outputs]} continue
  set dead 1
  foreach iterm $outputs {
    set net [$iterm getNet]
    if {$net ne "NULL" && [live_sink $net]} { set dead 0 }
  }
  if {!$dead} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    dict set touched [$net getName] 1
    if {[$iterm isInputSignal]} { lappend inputs $net }
  }
  foreach iterm $outputs {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach diode [$net getITerms] {
      if {[[[$diode getInst] getMaster] getName] eq $antenna_diode} {
        lappend removed [[$diode getInst] getName]
        odb::dbInst_destroy [$diode getInst]
      }
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { lappend work [[$iterm getInst] getName] }
    }
  }
}
set file [open $reports/eco_removed.txt w]
foreach name [lsort $removed] { puts $file $name }
close $file
puts "eco: [llength $removed] cells removed, listed in $reports/eco_removed.txt"

# Drop nets left without connections
set dropped 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { dict unset touched $name; continue }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
    incr dropped
  }
}
puts "eco: $dropped empty nets dropped"

# Legalize new cells with every frozen cell locked, then release the frozen cells
set frozen_cells [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0} { dict set frozen_cells [$inst getName] 1 }
}

set frozen_places [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $frozen_cells [$inst getName]]} { dict set frozen_places [$inst getName] [$inst getLocation] }
}

# Count the frozen cells that a step moved
proc check_frozen {step} {
  set moved {}
  dict for {name place} $::frozen_places {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL" && [$inst getLocation] ne $place} { lappend moved $name }
  }
  puts "eco: $step left [llength $moved] frozen cells moved [lrange $moved 0 3]"
  if {[llength $moved]} { error "eco: $step moved frozen cells" }
}

proc place_new_cells {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::frozen_cells [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  detailed_placement -max_displacement {200 40}
  foreach inst $held { $inst setPlacementStatus PLACED }
  global_connect
  check_placement -verbose
}

place_new_cells
check_frozen placement

# Share the new flops among the new leaves of their branch by where legalization put them, in groups cut
# along the longer side, and move each leaf to the middle of its group. The plan grouped them by planned
# places, and legalization spreads them over the free sites, so a leaf would otherwise span the region.
proc split_flops {flops count} {
  if {$count <= 1} { return [list $flops] }
  set xs [lmap flop $flops { lindex $flop 1 }]
  set ys [lmap flop $flops { lindex $flop 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $flops]
  set first [expr {$count / 2}]
  set cut [expr {([llength $flops] * $first + $count / 2) / $count}]
  return [concat [split_flops [lrange $sorted 0 [expr {$cut - 1}]] $first] \
            [split_flops [lrange $sorted $cut end] [expr {$count - $first}]]]
}

set branches [dict create]
foreach inst $new_cells {
  if {[string match eco_clock_leaf_* [$inst getName]]} {
    dict lappend branches [[[$inst findITerm A] getNet] getName] $inst
  }
}
dict for {branch leaves} $branches {
  set flops {}
  foreach leaf $leaves {
    foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend flops [list $iterm $x $y]
    }
  }
  set before {}
  foreach leaf $leaves { lappend before [llength [[[$leaf findITerm X] getNet] getITerms]] }
  foreach group [split_flops $flops [llength $leaves]] leaf $leaves {
    set net [[$leaf findITerm X] getNet]
    set sum_x 0
    set sum_y 0
    foreach flop $group {
      lassign $flop iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set master [$leaf getMaster]
    $leaf setLocation [expr {$sum_x / [llength $group] - [$master getWidth] / 2}] \
      [expr {$sum_y / [llength $group] - [$master getHeight] / 2}]
    $leaf setPlacementStatus PLACED
  }
  set after {}
  foreach leaf $leaves { lappend after [llength [[[$leaf findITerm X] getNet] getITerms]] }
  puts "eco: branch $branch, [llength $flops] flops on [llength $leaves] leaves, pins a leaf net $before before and $after after"
}

# A copied clock gate goes beside the copied root buffer that it drives, so that the gate's weak output
# drives a short wire and the root buffer the long ones, as in the frozen branch
foreach inst $new_cells {
  if {![string match eco_clock_root_* [$inst getName]]} continue
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {![$iterm isOutputSignal]} continue
    set gate [$iterm getInst]
    if {![string match eco_clock_gate_* [$gate getName]]} continue
    lassign [$inst getLocation] x y
    $gate setLocation [expr {$x - [[$gate getMaster] getWidth]}] $y
    $gate setPlacementStatus PLACED
    puts "eco: [$gate getName] moved beside [$inst getName]"
  }
}
place_new_cells
check_frozen placement

set file [open $reports/eco_placed.txt w]
foreach inst $new_cells {
  puts $file "[$inst getName] [[$inst getMaster] getName] [expr {[[$inst getBBox] xMin] / 1000.0}] [expr {[[$inst getBBox] yMin] / 1000.0}]"
}
close $file

# Take the wires off every touched net and route them again
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr rerouted
}
puts "eco: $rerouted nets to route again"
set file [open $reports/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] { puts $file $name }
close $file
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# Report slack on the new routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical_before.rpt

# Size and buffer the new logic, then repair setup and hold. Frozen cells are held as they are, and so are
# frozen nets that the ECO left alone.
# Setup is repaired to a margin, because the inhibit words load from the pins within the port budget.
set eco_setup_margin 0.3
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set pins [$net getName] [llength [$net getITerms]]
  }
  return $pins
}

set before [net_pins]
set locked {}
set held_cells {}
foreach name [dict keys $frozen_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  if {![$inst isDoNotTouch]} { lappend held_cells $inst }
  $inst setDoNotTouch 1
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $existing_nets [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} continue
  set new_driver 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![dict exists $frozen_cells [[$iterm getInst] getName]]} { set new_driver 1 }
  }
  if {$new_driver} continue
  lappend held_nets $net
}

foreach net $held_nets { $net setDoNotTouch 1 }
global_route -start_incremental
repair_design

# Move the new sinks of each frozen net that now breaks a slew or load limit behind one buffer at its
# driver, since the frozen driver is held and now carries them. Port nets keep the port buffers.
set loaded_nets {}
set loaded_pins [dict create]
foreach net $held_nets {
  if {![dict exists $touched [$net getName]] || [llength [$net getBTerms]]} continue
  lappend loaded_nets $net
  foreach iterm [$net getITerms] {
    dict set loaded_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]" $net
  }
}
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators > $reports/eco_loaded.rpt
set file [open $reports/eco_loaded.rpt]
set overloaded [dict create]
foreach line [split [read $file] \n] {
  if {![string match "*(VIOLATED)*" $line]} continue
  set pin [lindex $line 0]
  if {[dict exists $loaded_pins $pin]} { dict set overloaded [[dict get $loaded_pins $pin] getName] [dict get $loaded_pins $pin] }
}
close $file

# A frozen driver that gains eight new sinks or more gets them behind a buffer too, since the estimate
# of the global routes passed a select net of the inhibit words that extraction put 2% over its limit
foreach net $loaded_nets {
  set new_sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![dict exists $frozen_cells [[$iterm getInst] getName]]} { incr new_sinks }
  }
  if {$new_sinks >= 8} { dict set overloaded [$net getName] $net }
}
set load_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4]
foreach net [dict values $overloaded] {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
    if {[$iterm isInputSignal] && ![dict exists $frozen_cells [[$iterm getInst] getName]]} { lappend sinks $iterm }
  }
  if {$driver eq "" || ![llength $sinks]} continue
  set name eco_load_[llength $new_cells]
  set buffer [odb::dbInst_create $block $load_buffer $name]
  lassign [$driver getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend new_cells $buffer
  set output [odb::dbNet_create $block ${name}_net]
  $net setDoNotTouch 0
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $net setDoNotTouch 1
  dict set touched ${name}_net 1
  puts "eco: [llength $sinks] new sinks of [$net getName] moved behind $name"
}
global_connect
repair_design
puts "eco: [llength $loaded_nets] frozen nets with new pins, [dict size $overloaded] of them over a limit"
check_frozen repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_placing_again
repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_placing_again
foreach inst $held_cells { $inst setDoNotTouch 0 }
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach net $held_nets { $net setDoNotTouch 0 }
check_frozen repair_timing
place_new_cells
check_frozen placement

# Take the wires off the frozen nets that repair split
set split 0
dict for {name count} [net_pins] {
  if {![dict exists $before $name] || [dict get $before $name] == $count} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  dict set touched $name 1
  incr split
}
puts "eco: $split frozen nets split by repair"
global_route -end_incremental

# Repair antennas on the new routes
global_route -start_incremental
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_frozen repair_antennas
place_new_cells
check_frozen placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical_after.rpt

# Route on the tracks, then check antennas
lassign [split $routing_layers -] bottom top
detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1
check_antennas -report_file $reports/eco_antenna.rpt
report_design_area

# Check that every spare kept its cell, place and wiring
set changed {}
dict for {name record} [spare_record] {
  if {![dict exists $spares $name] || [dict get $spares $name] ne $record} { lappend changed $name }
}
foreach name [dict keys $spares] {
  if {[$block findInst $name] eq "NULL"} { lappend changed $name }
}
if {[llength $changed]} { error "eco: [llength $changed] spare cells changed, [lindex $changed 0] first" }
puts "eco: [dict size $spares] spare cells unused and in place"

save_checkpoint $::env(STAGE_OUT)
