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

# Give a new flop whose output breaks the slew or load limit the strongest drive of its kind, in place of the
# buffer that repair would put beside it. The inhibit words' bits each fan out across the trigger's columns.
set strong 0
set file [open $reports/eco_electrical_before.rpt]
set violating [dict create]
foreach line [split [read $file] \n] {
  if {[string match "*(VIOLATED)*" $line]} { dict set violating [lindex $line 0] 1 }
}
close $file
foreach inst $new_cells {
  set master [$inst getMaster]
  if {![$master isSequential] || ![regexp {^(.*__s?e?df\w*)_\d+$} [$master getName] -> kind]} continue
  set output [$inst findITerm Q]
  if {$output eq "NULL" || ![dict exists $violating "[string map {\\ {}} [$inst getName]]/Q"]} continue
  set stronger [[ord::get_db] findMaster ${kind}_4]
  if {$stronger eq "NULL" || $stronger eq $master} continue
  $inst swapMaster $stronger
  incr strong
}
puts "eco: $strong new flops take the strongest drive"
place_new_cells
check_frozen placement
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

proc buffer_new_sinks {net} {
  set block [ord::get_db_block]
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm }
    if {[$iterm isInputSignal] && ![dict exists $::frozen_cells [[$iterm getInst] getName]]} { lappend sinks $iterm }
  }
  if {$driver eq "" || ![llength $sinks]} return
  set name eco_load_[llength $::new_cells]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] $name]
  lassign [$driver getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::new_cells $buffer
  set output [odb::dbNet_create $block ${name}_net]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $output
  $net setDoNotTouch $held
  dict set ::touched ${name}_net 1
  dict set ::touched [$net getName] 1
  puts "eco: [llength $sinks] new sinks of [$net getName] moved behind $name"
  return [list $net $output]
}

foreach net [dict values $overloaded] { buffer_new_sinks $net }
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

# Keep the new routes off the tracks beside the frozen clock wires while routing. Rerouted nets that ran
# beside them doubled the coupling of the always-on branch's root net, and with it made the array's input
# registers 0.2 ns later at ss, which the top's frozen wires to the array pins cannot absorb.
# A guard takes the first tracks that the clock net's own spacing leaves free, less every shape that stays.
proc on_layer {box layer_name} {
  if {[$box isVia]} {
    set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
    return [expr {$via ne "NULL" && $layer_name in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]}]
  }
  return [expr {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer_name}]
}

proc shapes_of {wire layer_name} {
  set rects {}
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      if {$layer_name in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
        lappend rects [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    } elseif {[[$shape getTechLayer] getName] eq $layer_name} {
      lappend rects [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $rects
}

proc guard_clock_wires {layer_names tracks} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set guards {}
  foreach layer_name $layer_names {
    set layer [$tech findLayer $layer_name]
    set pitch [$layer getPitch]
    set width [$layer getWidth]
    set spacing [$layer getSpacing]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]

    # Shapes that stay: routed wires, supply straps and pins
    set kept {}
    set bands {}
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        foreach rect [shapes_of $wire $layer_name] {
          lappend kept [odb::newSetFromRect {*}$rect]
        }
      }
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[on_layer $box $layer_name]} {
            lappend kept [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        }
      }
    }
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[on_layer $box $layer_name]} {
            lappend kept [odb::newSetFromRect [expr {[$box xMin] - 5 * $pitch}] [expr {[$box yMin] - 5 * $pitch}] \
              [expr {[$box xMax] + 5 * $pitch}] [expr {[$box yMax] + 5 * $pitch}]]
          }
        }
      }
    }

    # Bands beside each clock wire along the layer's direction
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
      set own $spacing
      if {[$net getNonDefaultRule] ne "NULL"} {
        foreach rule [[$net getNonDefaultRule] getLayerRules] {
          if {[[$rule getLayer] getName] eq $layer_name} { set own [$rule getSpacing] }
        }
      }
      set reach [expr {$own + $width + ($tracks - 1) * $pitch}]
      foreach rect [shapes_of [$net getWire] $layer_name] {
        lassign $rect x1 y1 x2 y2
        if {$horizontal && $x2 - $x1 >= 2 * $pitch} {
          lappend bands [odb::newSetFromRect $x1 [expr {$y2 + $own}] $x2 [expr {$y2 + $reach}]]
          lappend bands [odb::newSetFromRect $x1 [expr {$y1 - $reach}] $x2 [expr {$y1 - $own}]]
        } elseif {!$horizontal && $y2 - $y1 >= 2 * $pitch} {
          lappend bands [odb::newSetFromRect [expr {$x2 + $own}] $y1 [expr {$x2 + $reach}] $y2]
          lappend bands [odb::newSetFromRect [expr {$x1 - $reach}] $y1 [expr {$x1 - $own}] $y2]
        }
      }
    }

    # Guards where nothing stays, clear of the kept shapes by their spacing. Each band is cut on its own, since
    # the rectangles of their union come out in slivers across the bands.
    set blocked [odb::bloatSet [odb::orSets $kept] $spacing]
    set count 0
    set length 0
    foreach band $bands {
      foreach rect [odb::getRectangles [odb::subtractSet $band $blocked]] {
        set x1 [$rect xMin]; set y1 [$rect yMin]; set x2 [$rect xMax]; set y2 [$rect yMax]
        set along [expr {$horizontal ? $x2 - $x1 : $y2 - $y1}]
        set across [expr {$horizontal ? $y2 - $y1 : $x2 - $x1}]
        if {$along < $pitch || $across < $width / 2} continue
        lappend guards [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
        incr count
        incr length $along
      }
    }
    puts [format "eco: %d routing guards beside the clock wires on %s, %.0f um long" $count $layer_name [expr {$length / 1000.0}]]
  }
  return $guards
}

# Hold the frozen clock tree's inner wires as special wires of their nets while routing, since the router
# otherwise rips them up and routes them again around its new neighbours: the always-on branch's root net came
# back 13% longer. Leaf nets stay free, and so does a net whose wires on met1 or met2 pass beside a new cell,
# because such wires, held, shut new pins in.
# Each net keeps its own wire, detached meanwhile, and takes it back once routed.
proc hold_clock_wires {} {
  set held {}
  set shape [odb::dbShape]

  # New cells, and the tracks over them where their pins are reached
  set reach 500
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::frozen_cells [$inst getName]]} continue
    set box [$inst getBBox]
    lappend boxes [odb::newSetFromRect [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
  }
  set cells [odb::orSets $boxes]
  set beside 0

  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL" || [$net isSpecial]} continue
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {__s?e?df} [[[$iterm getInst] getMaster] getName]]} { set leaf 1 }
    }
    if {$leaf} continue
    set wire [$net getWire]
    set low {}
    foreach layer {met1 met2} {
      foreach rect [shapes_of $wire $layer] { lappend low [odb::newSetFromRect {*}$rect] }
    }
    if {[llength $low] && [llength [odb::getRectangles [odb::andSet [odb::orSets $low] $cells]]]} {
      puts "eco: [$net getName] passes beside new cells and is routed freely"
      incr beside
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set box [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $swire]
  }
  puts "eco: [llength $held] inner nets of the frozen clock tree held as they are, $beside beside new cells left free"
  return $held
}

proc release_clock_wires {held} {
  foreach item $held {
    lassign $item net wire swire
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
  }
}

# Route on the tracks with the guards in place and the clock tree's inner wires held
proc route_guarded {} {
  set guards [guard_clock_wires {met3 met4} 2]
  set held [hold_clock_wires]
  lassign [split $::routing_layers -] bottom top
  set failed [catch {detailed_route -output_drc $::reports/eco_route_drc.rpt -bottom_routing_layer $bottom \
    -top_routing_layer $top -verbose 1} message]
  release_clock_wires $held
  foreach guard $guards { odb::dbObstruction_destroy $guard }
  puts "eco: [llength $guards] routing guards taken out"
  if {$failed} { error $message }
}

route_guarded

# Check the frozen drivers with new sinks on extracted wires, where some come out longer than their global
# routes, and route again with the new sinks of each that breaks a limit behind a buffer
extract_parasitics -ext_model_file [lindex $::env(FLOW_EXTRACTION) 1]
write_spef $reports/eco_routed.spef
read_spef $reports/eco_routed.spef
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical_routed.rpt
set file [open $reports/eco_electrical_routed.rpt]
set late [dict create]
foreach line [split [read $file] \n] {
  if {![string match "*(VIOLATED)*" $line]} continue
  set pin [lindex $line 0]
  if {[dict exists $loaded_pins $pin]} { dict set late [[dict get $loaded_pins $pin] getName] [dict get $loaded_pins $pin] }
}
close $file
puts "eco: [dict size $late] frozen nets with new pins over a limit once routed"
if {[dict size $late]} {
  global_route -start_incremental
  set changed {}
  foreach net [dict values $late] { lappend changed {*}[buffer_new_sinks $net] }
  global_connect
  place_new_cells
  check_frozen placement
  foreach net $changed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
  route_guarded
}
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
