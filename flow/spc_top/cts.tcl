# Top level clock tree

source flow/common/stage.tcl
source flow/spc_top/views.tcl
source flow/spc_top/settings.tcl
source flow/spc_top/boundary.tcl
open_top_checkpoint $::env(STAGE_IN) {ss ff}
set block [ord::get_db_block]
set trunk_master [[ord::get_db] findMaster $clock_trunk_buffer]
set reports $::env(FLOW_REPORTS)
set built {}

proc trunk_buffer {name x y} {
  global block trunk_master built
  set inst [odb::dbInst_create $block $trunk_master $name]
  $inst setLocation [dbu [expr {$x - [microns [$trunk_master getWidth]] / 2}]] [dbu $y]
  $inst setPlacementStatus PLACED
  lappend built $inst
  return $inst
}

# Join a driver to its loads on a new net
proc trunk_net {driver loads} {
  global block
  set out [expr {[$driver findITerm X] ne "NULL" ? "X" : "GCLK"}]
  set net [odb::dbNet_create $block "[$driver getName]_out"]
  $net setSigType CLOCK
  [$driver findITerm $out] connect $net
  foreach load $loads {
    if {[string match *ITerm* $load]} { $load connect $net } else { [$load findITerm A] connect $net }
  }
  return $net
}

proc centre_x {inst} {
  microns [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}]
}

# Derive the spine from the partitions
set pixels [insts_of $pixel_cell]
set srams [insts_of $sram_cell]
set centres [lmap inst $pixels { centre_x $inst }]
set pitch [expr {[lindex $centres 1] - [lindex $centres 0]}]
set root_x [expr {([lindex $centres 1] + [lindex $centres 2]) / 2}]
set sram_top [microns [[[lindex $srams 0] getBBox] yMax]]
set pixel_bottom [microns [[[lindex $pixels 0] getBBox] yMin]]
set spine_y [expr {($sram_top + $pixel_bottom) / 2}]
set report [open $reports/cts.rpt w]

# Build the trunk up the central channel
set clk_term [$block findBTerm clk]
set clk_net [$clk_term getNet]
set sinks [lmap iterm [$clk_net getITerms] { set iterm }]
foreach iterm $sinks { $iterm disconnect }
set pin_y [microns [[$clk_term getBBox] yMax]]
set trunk {}
for {set step 0} {$step < $trunk_buffers} {incr step} {
  set y [expr {$pin_y + $trunk_first + $step * ($spine_y - $pin_y - $trunk_first) / $trunk_buffers}]
  lappend trunk [trunk_buffer clock_trunk_$step $root_x $y]
}
set root [trunk_buffer clock_spine_root $root_x $spine_y]
[[lindex $trunk 0] findITerm A] connect $clk_net
foreach driver $trunk load [concat [lrange $trunk 1 end] [list $root]] { trunk_net $driver [list $load] }
puts $report "trunk [llength $trunk] buffers and the root, y [um $pin_y] to [um $spine_y] at x [um $root_x]"

# Build the spine as a tree of equal branches
set repeaters [list [trunk_buffer clock_spine_west [expr {$root_x - $pitch / 2}] $spine_y] \
  [trunk_buffer clock_spine_east [expr {$root_x + $pitch / 2}] $spine_y]]
set level1 [list [trunk_buffer clock_spine_1_0 [expr {$root_x - $pitch}] $spine_y] \
  [trunk_buffer clock_spine_1_1 [expr {$root_x + $pitch}] $spine_y]]
set root_net [trunk_net $root $repeaters]
foreach repeater $repeaters node $level1 { trunk_net $repeater [list $node] }
set level2 {}
set index 0
foreach node $level1 {
  set pair {}
  foreach side {-1 1} {
    lappend pair [trunk_buffer clock_spine_2_$index [expr {[centre_x $node] + $side * $pitch / 2}] $spine_y]
    incr index
  }
  trunk_net $node $pair
  lappend level2 {*}$pair
}
set taps {}
set tap_x {}
set index 0
foreach node $level2 {
  set pair {}
  foreach side {-1 1} {
    lappend tap_x [expr {[centre_x $node] + $side * $pitch / 4}]
    lappend pair [trunk_buffer clock_tap_$index [lindex $tap_x end] $spine_y]
    incr index
  }
  trunk_net $node $pair
  lappend taps {*}$pair
}
set tap_nets [lmap tap $taps { trunk_net $tap {} }]
puts $report "spine [expr {[llength $repeaters] + [llength $level1] + [llength $level2]}] buffers and [llength $taps] taps at y [um $spine_y]"

# Find the SRAM clock gate
set sram_gate ""
foreach iterm $sinks {
  set inst [$iterm getInst]
  set gate_out [$inst findITerm GCLK]
  if {$gate_out eq "NULL" || [$gate_out getNet] eq "NULL"} continue
  foreach load [[$gate_out getNet] getITerms] {
    if {[[[$load getInst] getMaster] getName] eq $sram_cell} { set sram_gate $inst }
  }
}
if {$sram_gate eq ""} { error "clock: no clock gate drives the SRAM clock pins" }
set sram_pins [lmap iterm [[[$sram_gate findITerm GCLK] getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] getName] ne $sram_cell} continue
  set iterm
}]
if {[llength $sram_pins] != 2 * [llength $srams]} { error "clock: the SRAM gate drives [llength $sram_pins] SRAM clock pins" }
foreach iterm $sram_pins { $iterm disconnect }

# Move it to the spine root, and build its tree along the SRAM row
set row_y [expr {$sram_top + $sram_spine_gap}]
$sram_gate setLocation [dbu [expr {$root_x - [microns [[$sram_gate getMaster] getWidth]] - 2.0}]] [dbu $row_y]
$sram_gate setPlacementStatus PLACED
lappend built $sram_gate
[$sram_gate findITerm CLK] connect $root_net
set sram_root [trunk_buffer clock_sram_root $root_x $row_y]
trunk_net $sram_gate [list $sram_root]
set pair_x {}
set pair_nodes {}
set index 0
foreach {even odd} $srams {
  lappend pair_x [expr {([microns [[$even getBBox] xMax]] + [microns [[$odd getBBox] xMin]]) / 2}]
  lappend pair_nodes [trunk_buffer clock_sram_pair_$index [lindex $pair_x end] $row_y]
  incr index
}
set half_repeaters {}
foreach side {west east} first {0 2} {
  set x [expr {([lindex $pair_x $first] + [lindex $pair_x $first+1]) / 2}]
  set repeater [trunk_buffer clock_sram_$side [expr {($x + $root_x) / 2}] $row_y]
  set node [trunk_buffer clock_sram_${side}_node $x $row_y]
  trunk_net $repeater [list $node]
  trunk_net $node [lrange $pair_nodes $first $first+1]
  lappend half_repeaters $repeater
}
trunk_net $sram_root $half_repeaters

# Feed each pair's clock pins
set index 0
foreach {even odd} $srams x $pair_x node $pair_nodes {
  set clk0 [list [$even findITerm clk0] [$odd findITerm clk0]]
  set clk0_y [microns [[[lindex $clk0 0] getBBox] yMin]]
  set shared [trunk_buffer clock_sram_clk0_$index $x $clk0_y]
  trunk_net $shared $clk0
  set leaves [list $shared]
  foreach sram [list $even $odd] side {west east} {
    set pin [$sram findITerm clk1]
    set box [$pin getBBox]
    set outward [expr {[$box xMin] <= [[$sram getBBox] xMin] ? -1 : 1}]
    set edge [microns [expr {$outward < 0 ? [[$sram getBBox] xMin] : [[$sram getBBox] xMax]}]]
    set leaf [trunk_buffer clock_sram_clk1_${index}_$side [expr {$edge + $outward * $sram_leaf_gap}] [microns [$box yMin]]]
    trunk_net $leaf [list $pin]
    lappend leaves $leaf
  }
  trunk_net $node $leaves
  incr index
}
puts $report "SRAM branch: gate [$sram_gate getName] at the spine root, tree along y [um $row_y] to [llength $sram_pins] pins"

# Hang the region gates on the spine root
# A region gate feeds gates along the whole die, so a tree from a tap would end later than the
# tap's other sinks. From the root it starts a whole spine earlier, and the boundary balance
# delays the registers below it that end early.
set region_gates {}
foreach name $root_region_gates {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "clock: no region gate $name" }
  if {[lsearch -exact $sinks [$inst findITerm CLK]] < 0} { error "clock: the region gate $name is not fed from clk" }
  $inst setLocation [dbu [expr {$root_x + 4.0}]] [dbu $spine_y]
  $inst setPlacementStatus PLACED
  lappend built $inst
  [$inst findITerm CLK] connect $root_net
  lappend region_gates $inst
}
puts $report "region gates on the spine root: [lmap inst $region_gates { $inst getName }]"

# Hang the other sinks on their nearest taps
foreach iterm $sinks {
  if {[$iterm getInst] eq $sram_gate || [$iterm getInst] in $region_gates} continue
  set box [$iterm getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set best 0
  for {set index 1} {$index < [llength $tap_x]} {incr index} {
    if {abs([lindex $tap_x $index] - $x) < abs([lindex $tap_x $best] - $x)} { set best $index }
  }
  $iterm connect [lindex $tap_nets $best]
}
foreach tap $taps net $tap_nets x $tap_x {
  puts $report "tap [$tap getName] x [um $x] sinks [expr {[llength [$net getITerms]] - 1}]"
}

# Drop the taps that no sink reached, and drive the others with a smaller buffer
# Behind the region gates a tap feeds a few gates and a partition pin, and the
# 16x buffer's own power ran in armed idle whatever it drove.
set tap_master [[ord::get_db] findMaster $clock_tap_buffer]
set kept {}
foreach tap $taps net $tap_nets {
  if {[llength [$net getITerms]] > 1} {
    $tap swapMaster $tap_master
    lappend kept $tap $net
    continue
  }
  puts $report "tap [$tap getName] removed, no sinks"
  set built [lmap inst $built { if {$inst eq $tap} continue; set inst }]
  odb::dbInst_destroy $tap
  odb::dbNet_destroy $net
}
set taps [dict keys $kept]
set tap_nets [dict values $kept]

# Keep the hand-built cells
set_dont_touch [get_cells [lmap inst $built { $inst getName }]]
detailed_placement

# Build the gated trees before the tap trees. The builder counts the time behind
# a gate only once that gate has its tree, so this order balances gated and free
# registers.
proc gated_nets {block skip} {
  set nets {}
  foreach inst [$block getInsts] {
    if {$inst eq $skip} continue
    set gate_out [$inst findITerm GCLK]
    if {$gate_out eq "NULL" || [$gate_out getNet] eq "NULL"} continue
    lappend nets [$gate_out getNet]
  }
  return $nets
}
proc feeds_gate {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] findITerm GCLK] ne "NULL"} { return 1 }
  }
  return 0
}
set waiting [gated_nets $block $sram_gate]

# Build the always-on branch in a pass of its own
# Its 38 registers lie across the middle band, and built with the gated trees it took 21
# buffers of up to 16x, about 0.4 mW in armed idle. Smaller cells in clusters of 12 serve
# it. With 2x cells in wider clusters its clock pins saw 159 ps of slew at tt, over
# sign-off's 150 ps.
set always_gate u_gate_always.u_cell
set always_net [[[$block findInst $always_gate] findITerm GCLK] getNet]
set waiting [lmap net $waiting { if {$net eq $always_net} continue; set net }]
puts $report "always-on pass over [$always_net getName]"
clock_tree_synthesis -clk_nets [$always_net getName] -root_buf sky130_fd_sc_hd__clkbuf_4 \
  -buf_list $always_tree_buffers -tree_buf $always_tree_buffers -sink_clustering_size 12 \
  -sink_clustering_max_diameter 150
set passes {}
while {[llength $waiting]} {
  set ready [lmap net $waiting { if {[feeds_gate $net] && [llength $passes] == 0} continue; set net }]
  if {![llength $ready]} { set ready $waiting }
  lappend passes [lmap net $ready { $net getName }]
  set waiting [lmap net $waiting { if {$net in $ready} continue; set net }]
}
lappend passes [concat [lmap net $tap_nets { $net getName }] [list [[[$block findBTerm reg_clk] getNet] getName]]]
foreach nets [lrange $passes 0 end-1] {
  puts $report "tree pass over [llength $nets] nets"
  clock_tree_synthesis -clk_nets $nets -root_buf $clock_trunk_buffer -buf_list $clock_buffers \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter
}

# Build the tap trees of smaller buffers
# Behind the region gates they reach a few gates and pins each, and they run in armed idle.
puts $report "tap pass over [llength [lindex $passes end]] nets"
clock_tree_synthesis -clk_nets [lindex $passes end] -root_buf sky130_fd_sc_hd__clkbuf_8 -buf_list $idle_tree_buffers \
  -tree_buf $idle_tree_buffers -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter
set_propagated_clock [all_clocks]

# Balance the partition clock pins
# The tap trees end the outer partitions' clk pins about 0.4 ns earlier at ss
# than the inner ones, which sit among the top's registers and meet them, so
# the outer partitions' registers ran ahead of the top registers they talk to.
# Each early pin gets clock buffers in front of it, one a round, until it lies
# within the tolerance of the latest pin as the tree built it, plus a set lag. The target stays
# fixed, so a buffer that overshoots does not pull the other pins along.
set pixel_clk_pins [get_pins -of_objects [get_cells -filter "ref_name == $pixel_cell" *] -filter "lib_pin_name == clk"]
estimate_parasitics -placement
set arrivals [lmap pin $pixel_clk_pins { clock_pin_arrival $pin ss }]
set balance_target [expr {[tcl::mathfunc::max {*}$arrivals] + $clock_pin_lag}]
puts $report "balance target [format %.3f $balance_target] ns at ss"
for {set round 1} {$round <= $clock_balance_rounds} {incr round} {
  set delayed 0
  foreach pin $pixel_clk_pins arrival $arrivals {
    if {$balance_target - $arrival <= $clock_balance_tolerance} continue
    set name [string map {/ _} [get_full_name $pin]]
    set cell $clock_balance_buffer
    if {$clock_pin_delay_cell ne "" && $balance_target - $arrival >= $clock_pin_delay_step} { set cell $clock_pin_delay_cell }
    insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name ${name}_balance -net_name ${name}_balance
    incr delayed
  }
  puts $report "balance round $round: partition clk pins at ss [lmap value $arrivals { format %.3f $value }], $delayed delayed"
  if {!$delayed} break
  detailed_placement
  estimate_parasitics -placement
  set arrivals [lmap pin $pixel_clk_pins { clock_pin_arrival $pin ss }]
}

# Balance the boundary registers
# A partition's port budgets count from the mean arrival at its registers, that
# is its clk pin plus the tree inside it, which the view gives as the clock tree
# path at the pin's slew. Every top register that launches into or captures from
# a partition port is held to that mean, one buffer a round against a fixed
# target. Arrivals are read at global route: against extraction, the placement
# estimate's errors spread over 0.43 ns on these registers and the global
# route's over 0.23 ns. The route stage balances them again once extracted.
read_internal_paths $pixel_cell {ss ff}
puts $report "boundary: [find_boundary_registers $pixel_clk_pins $boundary_prefixes] top registers on the ports $boundary_prefixes"
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
for {set round 1} {$round <= $boundary_rounds} {incr round} {
  global_route
  estimate_parasitics -global_routing

  # Hold the targets of the first round. Read anew in each round, the target of
  # u_pixel2 moved 0.14 ns in one round and back in the next, and the registers
  # that followed it ended 0.34 ns after the boundary's mean once extracted.
  if {$round == 1} { hold_boundary_targets $pixel_clk_pins {ss ff} }
  boundary_summary $pixel_clk_pins ff "round $round" $report
  set needs [boundary_summary $pixel_clk_pins ss "round $round" $report]
  lassign [delay_early_registers $needs $boundary_tolerance boundary_delay_$round $clock_balance_buffer $boundary_leaf_buffer] early delayed
  puts $report "boundary round $round: $early registers early by over $boundary_tolerance ns at ss, $delayed nets delayed"
  if {!$delayed} break
  detailed_placement
}

# Balance the event and scan port registers
# Sign-off holds the registers on the top's ports near the mean clock arrival of
# the top's registers. The correction lanes' storage sits two gates deep and the
# partition side is held late, so the mean rises, and the event FIFO's port
# registers, near the root, fall early. They are delayed toward the mean, one
# buffer a round, against a target read once. The ends of the scan chains count
# too, and an end that the stitch puts among the SRAM pin registers, below the
# stage gate on the spine root, lay 0.79 ns early.
set port_names [port_register_names]
set port_target [mean_register_arrival ss]
puts $report "port registers: [dict size $port_names] on the event and scan ports, target [format %.3f $port_target] ns at ss"
for {set round 1} {$round <= $boundary_rounds} {incr round} {
  set needs {}
  foreach name [dict keys $port_names] {
    dict set needs $name [expr {$port_target - [clock_pin_arrival [dict get $::register_pins $name] ss]}]
  }
  lassign [delay_early_registers $needs $port_tolerance port_delay_$round $clock_balance_buffer $boundary_leaf_buffer] early delayed
  puts $report "port round $round: $early registers early by over $port_tolerance ns at ss, $delayed nets delayed"
  if {!$delayed} break
  detailed_placement
  global_route
  estimate_parasitics -global_routing
}

# Time the ports against the tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay min -group_path_count 10 -format end -corner ff > $reports/cts_hold_before.rpt
report_checks -path_delay min -digits 3 -corner ff > $reports/cts_hold_worst.rpt

# Repair limits, setup and hold
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Report the clock arrivals
estimate_parasitics -placement
set pins [concat [get_pins -of_objects [get_cells -filter "ref_name == $pixel_cell" *] -filter "lib_pin_name == clk"] \
  [get_pins -of_objects [get_cells -filter "ref_name == $sram_cell" *] -filter "lib_pin_name =~ clk*"]]
foreach corner {ss ff} {
  foreach pin $pins {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
    puts $report "arrival $corner [get_full_name $pin] $early $late"
  }
}
close $report
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns
report_design_area
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 3 > $reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 -corner ff > $reports/cts_hold.rpt

save_checkpoint $::env(STAGE_OUT)
