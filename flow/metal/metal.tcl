# Metal-only change STATUS.STALL on the routed top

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

# Record every cell's master, place and orientation
proc cell_record {block} {
  lsort [lmap inst [$block getInsts] {
    list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
  }]
}
set cells_before [cell_record $block]

# Find one cell by a pattern on its name
# Names of bits hold escaped brackets in the database, so patterns allow both forms.
proc find_cell {pattern} {
  set found [lmap inst [[ord::get_db_block] getInsts] {
    if {![regexp $pattern [$inst getName]]} continue
    set inst
  }]
  if {[llength $found] != 1} {
    error "metal: [llength $found] cells match $pattern, one is needed"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "metal: [$inst getName]/$pin is not connected" }
  return $net
}

proc bit {name index} {
  return "^u_register_port\\.${name}\\\\?\\\[${index}\\\\?\\\]\\\$_DFF"
}

# Nets that the change reads
set address {}
for {set index 0} {$index < 16} {incr index} {
  lappend address [pin_net [find_cell [bit access_address $index]] Q]
}
set access_start [pin_net [find_cell {^u_register_port\.access_start\$_DFF}] Q]
set access_write [pin_net [find_cell {^u_register_port\.access_write\$_DFF}] Q]
set write_bit [pin_net [find_cell [bit access_write_data 3]] Q]
set read_flop [find_cell [bit read_hold 3]]
set read_bit [pin_net $read_flop D]
set valid_flop [find_cell {^u_fifo\.ev_valid\$_DFF}]
set valid [pin_net $valid_flop Q]
set ready_port [[$block findBTerm ev_ready] getNet]
set ready ""
foreach iterm [$ready_port getITerms] {
  if {[$iterm isInputSignal] && [string match *buf* [[[$iterm getInst] getMaster] getName]]} {
    set ready [pin_net [$iterm getInst] X]
  }
}
if {$ready eq ""} { error "metal: ev_ready has no input buffer" }
set core_reset [pin_net [find_cell {^u_control\.run\$_DFF}] RESET_B]
set always_clock [pin_net [find_cell [bit ready_delay 0]] CLK]
foreach name {access_start access_write write_bit read_bit valid ready core_reset always_clock} {
  puts "metal: $name is net [[set $name] getName]"
}

# Take the nearest unused spare of a kind
set taken {}
proc take_spare {kind x y} {
  global taken
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [[$inst getMaster] getName] ne "sky130_fd_sc_hd__$kind" || $name in $taken} continue
    lassign [$inst getLocation] cell_x cell_y
    set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "metal: no spare $kind is left" }
  lappend taken [$best getName]
  $best setDoNotTouch 0
  puts "metal: spare [$best getName] ($kind) at [um [microns [lindex [$best getLocation] 0]]] [um [microns [lindex [$best getLocation] 1]]]"
  return $best
}

# Move a pin from its tie or old net to a new one, and note both nets for routing
set touched {}
proc hook {inst pin net} {
  global touched
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
    lappend touched $old
  }
  $net setDoNotTouch 0
  $iterm connect $net
  lappend touched $net
}

set created 0
proc new_net {name} {
  global created
  incr created
  return [odb::dbNet_create [ord::get_db_block] metal_stall_$name]
}

# Anchor the register side at the access address flops and the link side at the ev_valid register.
# The port nets run to the die's edge, so the change taps ev_valid at its register and ev_ready inside its
# buffer tree, where a new load adds no long wire to a port.
set sum_x 0
set sum_y 0
for {set index 0} {$index < 16} {incr index} {
  lassign [[find_cell [bit access_address $index]] getLocation] cell_x cell_y
  incr sum_x $cell_x
  incr sum_y $cell_y
}
set register_x [expr {$sum_x / 16}]
set register_y [expr {$sum_y / 16}]
lassign [$valid_flop getLocation] link_x link_y
puts "metal: register side at [um [microns $register_x]] [um [microns $register_y]], link side at [um [microns $link_x]] [um [microns $link_y]]"

# Tap a signal where its buffer tree already reaches a place
# Repair may leave a small cell at a pin and carry the long wire on a pair of
# inverters behind it. A load hung on that small cell's net then drags the whole
# wire onto it, which left the slew of ev_ready's input buffer at 2.5 ns on one
# build. The tap is the net of the signal's own polarity, behind buffers and
# pairs of inverters, that has a load nearest the place. Returns the net and
# that load's distance.
proc load_distance {net x y} {
  set best ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [[$iterm getInst] getLocation] cell_x cell_y
    set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
    if {$best eq "" || $distance < $best} { set best $distance }
  }
  return $best
}
proc buffer_output {inst} {
  set master [[$inst getMaster] getName]
  if {[regexp {__(clk|clkdly|dly)?buf|__dlygate} $master]} { return [list X 0] }
  if {[regexp {__(clk)?inv_} $master]} { return [list Y 1] }
  return ""
}
proc nearest_tap {net x y} {
  # Climb to the root of the buffer tree, counting inversions
  set root $net
  set depth_parity 0
  while 1 {
    set driver ""
    foreach iterm [$root getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} break
    set kind [buffer_output [$driver getInst]]
    if {$kind eq ""} break
    set above [[[$driver getInst] findITerm A] getNet]
    if {$above eq "NULL"} break
    set root $above
    set depth_parity [expr {$depth_parity ^ [lindex $kind 1]}]
  }

  # Walk the tree down and take the net of the same polarity with a load nearest the place
  set candidates [list $root 0]
  set frontier $candidates
  while {[llength $frontier]} {
    set next {}
    foreach {source inverted} $frontier {
      foreach iterm [$source getITerms] {
        if {![$iterm isInputSignal]} continue
        set kind [buffer_output [$iterm getInst]]
        if {$kind eq ""} continue
        set out [[[$iterm getInst] findITerm [lindex $kind 0]] getNet]
        if {$out eq "NULL"} continue
        lappend next $out [expr {$inverted ^ [lindex $kind 1]}]
      }
    }
    set candidates [concat $candidates $next]
    set frontier $next
  }
  set tap $net
  set tap_distance [load_distance $net $x $y]
  foreach {candidate inverted} $candidates {
    if {$inverted != $depth_parity || [llength [$candidate getBTerms]]} continue
    set distance [load_distance $candidate $x $y]
    if {$distance eq ""} continue
    if {$tap_distance eq "" || $distance < $tap_distance} {
      set tap $candidate
      set tap_distance $distance
    }
  }
  return [list $tap $tap_distance]
}

# Tap ev_ready where its buffer tree already reaches the link side
lassign [nearest_tap $ready $link_x $link_y] ready tap_distance
puts "metal: ev_ready is tapped at net [$ready getName], with a load [um [microns $tap_distance]] um from the link side"

global_route -start_incremental

# Decode an access to STATUS (0x0008) from the access address
# Each pair of zero terms is joined in the group that made it, by its nand4_1 with two inputs on the
# group's high tie, so that no nor4_1 drives more than a short wire into a small input.
proc place_of {inst} { $inst getLocation }
proc group_high {inst} {
  set group [join [lrange [split [$inst getName] _] 0 2] _]
  set net [[ord::get_db_block] findNet ${group}_hi]
  if {$net eq "NULL"} { error "metal: no tie net ${group}_hi" }
  return $net
}
set zero_high [new_net zero_15_12]
set zero_middle [new_net zero_11_8]
set zero_low [new_net zero_7_4]
set zero_bottom [new_net zero_2_0_one_3]
set bit3_low [new_net address_3_low]
set upper_low [new_net status_access_upper_low]
set lower_low [new_net status_access_lower_low]
set status [new_net status_access]
set gate [take_spare nor4_1 $register_x $register_y]
foreach pin {A B C D} index {15 14 13 12} { hook $gate $pin [lindex $address $index] }
hook $gate Y $zero_high
lassign [place_of $gate] upper_x upper_y
set gate [take_spare nor4_1 $upper_x $upper_y]
foreach pin {A B C D} index {11 10 9 8} { hook $gate $pin [lindex $address $index] }
hook $gate Y $zero_middle
set gate [take_spare nand4_1 $upper_x $upper_y]
hook $gate A $zero_high
hook $gate B $zero_middle
hook $gate C [group_high $gate]
hook $gate D [group_high $gate]
hook $gate Y $upper_low
set gate [take_spare nor4_1 $register_x $register_y]
foreach pin {A B C D} index {7 6 5 4} { hook $gate $pin [lindex $address $index] }
hook $gate Y $zero_low
lassign [place_of $gate] lower_x lower_y
set gate [take_spare inv_2 $lower_x $lower_y]
hook $gate A [lindex $address 3]
hook $gate Y $bit3_low
set gate [take_spare nor4_1 $lower_x $lower_y]
foreach pin {A B C} index {2 1 0} { hook $gate $pin [lindex $address $index] }
hook $gate D $bit3_low
hook $gate Y $zero_bottom
set gate [take_spare nand4_1 $lower_x $lower_y]
hook $gate A $zero_low
hook $gate B $zero_bottom
hook $gate C [group_high $gate]
hook $gate D [group_high $gate]
hook $gate Y $lower_low
set lower_far [new_net status_access_lower_far]
set gate [take_spare buf_4 $lower_x $lower_y]
hook $gate A $lower_low
hook $gate X $lower_far
set status_near [new_net status_access_near]
set gate [take_spare nor2_2 $register_x $register_y]
hook $gate A $upper_low
hook $gate B $lower_far
hook $gate Y $status_near

# Drive status with a buffer, since it feeds gates of other groups
# From the nor2_2 alone it reached 0.95 ns of slew at ss on one build.
set gate [take_spare buf_4 $register_x $register_y]
hook $gate A $status_near
hook $gate X $status

# Clear on a write of STATUS with bit 3 set: clear = !(!(start & write) | !(status & data[3]))
set start_write_low [new_net start_write_low]
set status_data_low [new_net status_data_low]
set clear [new_net clear]
set clear_low [new_net clear_low]
set gate [take_spare nand2_2 $register_x $register_y]
hook $gate A $access_start
hook $gate B $access_write
hook $gate Y $start_write_low
set gate [take_spare nand2_2 $register_x $register_y]
hook $gate A $status
hook $gate B $write_bit
hook $gate Y $status_data_low
set gate [take_spare nor2_2 $register_x $register_y]
hook $gate A $start_write_low
hook $gate B $status_data_low
hook $gate Y $clear
set gate [take_spare inv_2 $register_x $register_y]
hook $gate A $clear
hook $gate Y $clear_low

# Set on a stall of the event link, next to its register, and drive the long wire to the register side
set valid_low [new_net valid_low]
set stall_near [new_net link_stall_near]
set stall [new_net link_stall]
set gate [take_spare inv_2 $link_x $link_y]
hook $gate A $valid
hook $gate Y $valid_low
set gate [take_spare nor2_2 $link_x $link_y]
hook $gate A $valid_low
hook $gate B $ready
hook $gate Y $stall_near
set gate [take_spare buf_4 $link_x $link_y]
hook $gate A $stall_near
hook $gate X $stall

# Hold the bit: next = stall | (bit & !clear), in a spare scan flop
set flop [take_spare sdfrtp_1 $register_x $register_y]

# Take the flop out of its place on the chain: the flop before it drives the one after it.
# On the always-on leaf its clock comes up to 0.75 ns after the gated leaf of the flop before it, which
# the scan input's hold cannot take, so it follows a flop of its new leaf instead.
set chain_in [pin_net $flop SCD]
set chain_out [pin_net $flop Q]
if {[llength [$chain_out getBTerms]]} { error "metal: [$flop getName] ends a scan chain" }
set next_on_chain [lmap iterm [$chain_out getITerms] {
  if {[$iterm getInst] eq $flop} continue
  list [$iterm getInst] [[$iterm getMTerm] getName]
}]
foreach entry $next_on_chain {
  lassign $entry inst pin
  hook $inst $pin $chain_in
  puts "metal: [$inst getName]/$pin now follows the chain from net [$chain_in getName]"
}
set held [new_net bit]
hook $flop Q $held
odb::dbNet_destroy $chain_out

# Read the clk chains of the routed top, each flop with the one after it
set file [open $::env(FLOW_CHAINS).clk]
set lines [split [string trimright [read $file] \n] \n]
close $file
set follower [dict create]
set last ""
foreach line $lines {
  if {![string match "  *" $line]} {
    set last ""
    continue
  }
  set name [string trim $line]
  if {$last ne ""} { dict set follower $last $name }
  set last $name
}

# Take the nearest flop of the always-on leaf that lies inside a chain as the leader
lassign [$flop getLocation] flop_x flop_y
set leader ""
foreach iterm [$always_clock getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $flop || [[$iterm getMTerm] getName] ne "CLK" || ![dict exists $follower [$inst getName]]} continue
  lassign [$inst getLocation] cell_x cell_y
  set distance [expr {abs($cell_x - $flop_x) + abs($cell_y - $flop_y)}]
  puts "metal: [$inst getName] is on the leaf and on a chain, [um [microns $distance]] um away"
  if {$leader eq "" || $distance < $leader_distance} {
    set leader $inst
    set leader_distance $distance
  }
}
if {$leader eq ""} { error "metal: no flop of leaf [$always_clock getName] lies inside a clk chain" }
set after_leader [dict get $follower [$leader getName]]
if {$after_leader eq [$flop getName]} { error "metal: [$flop getName] already follows [$leader getName]" }

# Find where the leader's scan path leaves its output: the next flop's scan input, or the hold buffer before it
set leader_net [pin_net $leader Q]
set next_flop [$block findInst $after_leader]
if {$next_flop eq "NULL"} { error "metal: no cell $after_leader, which the chain record names" }
set sink [$next_flop findITerm SCD]
while {[$sink getNet] ne $leader_net} {
  set source [lindex [lmap iterm [[$sink getNet] getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
  if {$source eq ""} { error "metal: the scan path into $after_leader has no driver on net [[$sink getNet] getName]" }
  set inputs [lmap iterm [[$source getInst] getITerms] { if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue; set iterm }]
  if {[llength $inputs] != 1} { error "metal: the scan path into $after_leader passes [[$source getInst] getName], which is no buffer" }
  set sink [lindex $inputs 0]
}

# Stitch the flop behind the leader, and let its output go where the leader's scan path went
hook [$sink getInst] [[$sink getMTerm] getName] $held
hook $flop SCD $leader_net
puts "metal: [$flop getName] follows [$leader getName] on net [$leader_net getName] and drives [[$sink getInst] getName]/[[$sink getMTerm] getName]"

# Write the clk chains with the flop behind the leader, and count every chain again
set record {}
set lengths [dict create]
set header -1
foreach line $lines {
  set name [string trim $line]
  if {$name eq [$flop getName]} continue
  if {[regexp {^(chain \S+ \S+ \S+) \d+$} $line -> start]} {
    set header [llength $record]
    dict set lengths $header 0
    lappend record $start
    continue
  }
  lappend record $line
  if {![string match "  *" $line]} continue
  dict incr lengths $header
  if {$name eq [$leader getName]} {
    lappend record "  [$flop getName]"
    dict incr lengths $header
  }
}
dict for {index length} $lengths { lset record $index "[lindex $record $index] $length" }
if {[llength $record] != [llength $lines]} { error "metal: [$flop getName] is not in the clk chain record" }
set file [open $::env(METAL_CHAINS).clk w]
puts $file [join $record \n]
close $file
puts "metal: chain record in $::env(METAL_CHAINS).clk"

# Wire the flop's data, clock and reset
set next [new_net next]
set gate [take_spare a21o_2 $register_x $register_y]
hook $gate A1 $held
hook $gate A2 $clear_low
hook $gate B1 $stall
hook $gate X $next
hook $flop D $next
hook $flop CLK $always_clock
lassign [$flop getLocation] flop_x flop_y
lassign [nearest_tap $core_reset $flop_x $flop_y] core_reset tap_distance
puts "metal: the core reset is tapped at net [$core_reset getName], with a load [um [microns $tap_distance]] um from the flop"
hook $flop RESET_B $core_reset
puts "metal: STALL is held in [$flop getName], output net [$held getName]"

# Read the bit with an access to STATUS: read_hold[3] takes old | (bit & status)
set read_next [new_net read_data_3]
set gate [take_spare a21o_2 $register_x $register_y]
hook $gate A1 $held
hook $gate A2 $status
hook $read_flop D $read_next
hook $gate B1 $read_bit
hook $gate X $read_next
lappend touched $held

# Keep the spares that now carry the change as they are
foreach name $taken { [$block findInst $name] setDoNotTouch 1 }

# Route the changed nets again
# Sort by name, since the handles' order follows memory addresses
set names [lsort -unique [lmap net $touched { if {$net eq $chain_out} continue; $net getName }]]
set touched [lmap name $names { $block findNet $name }]
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "metal: [llength $taken] spares taken, $created nets made, [llength $touched] nets to route"
set file [open $reports/metal_nets.rpt w]
foreach net $touched { puts $file [$net getName] }
close $file
global_route -end_incremental
detailed_route -output_drc $reports/metal_drc.rpt -droute_end_iter $route_iterations
check_antennas -report_file $reports/metal_antennas.rpt

# Hold the base layers: every cell with the same master and place
set cells_after [cell_record $block]
if {$cells_after ne $cells_before} {
  set changed 0
  foreach entry $cells_after { if {$entry ni $cells_before} { incr changed } }
  error "metal: $changed cells differ from the routed top, which a metal-only change must keep"
}
puts "metal: [llength $cells_after] cells, every one with its master and place kept"

# Report the changed paths
estimate_parasitics -global_routing
report_checks -through [get_nets {metal_stall_next metal_stall_read_data_3}] -path_delay max -group_path_count 5 \
  -fields {fanout cap slew} -digits 3 > $reports/metal_paths.rpt
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

save_checkpoint $::env(STAGE_OUT)
write_def [file rootname $::env(STAGE_OUT)].def
