# Top level global placement

source flow/common/stage.tcl
source flow/spc_top/views.tcl
source flow/spc_top/settings.tcl
open_top_checkpoint $::env(STAGE_IN) ss
set block [ord::get_db_block]

# Buffer ports and place
buffer_ports
global_placement -timing_driven -density $place_density

# Buffer every SRAM signal pin right outside it. The data outputs drive only
# 27.6 fF, and a buffer at each input keeps long wires off the SRAM's own gates,
# whose antenna ratio the router's own check does not see.
proc outside_pin {box pin gap} {
  set reach [dict create \
    west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}] \
    south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}]]
  set side [lindex [lsort -stride 2 -index 1 -integer $reach] 0]
  set x [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  set y [microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  switch $side {
    west { set x [expr {[microns [$box xMin]] - $gap}] }
    east { set x [expr {[microns [$box xMax]] + $gap}] }
    south { set y [expr {[microns [$box yMin]] - $gap}] }
    north { set y [expr {[microns [$box yMax]] + $gap}] }
  }
  list $x $y
}

proc tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match *conb* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

set outputs 0
set inputs 0
set pin_buffers {}
foreach inst [insts_of $sram_cell] {
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set name [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match clk* $name]} continue
    set location [outside_pin $box [$iterm getBBox] $sram_buffer_gap]
    set pin [get_pins [$inst getName]/$name]
    if {[$iterm isOutputSignal]} {
      lappend pin_buffers [insert_buffer -net [get_nets -of_objects $pin] -buffer_cell $sram_pin_buffer \
        -location $location -buffer_name sram_out_buffer -net_name sram_out]
      incr outputs
    } elseif {![tied $net]} {
      lappend pin_buffers [insert_buffer -load_pins [list $pin] -buffer_cell $sram_pin_buffer \
        -location $location -buffer_name sram_in_buffer -net_name sram_in]
      incr inputs
    }
  }
}
puts "place: $outputs SRAM outputs and $inputs SRAM inputs buffered at their pins"

# Keep these buffers, which timing repair would otherwise take out again
set_dont_touch $pin_buffers

# Report the estimate
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

save_checkpoint $::env(STAGE_OUT)
