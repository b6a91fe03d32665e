# Top level scan chains

source flow/common/stage.tcl
source flow/common/scan.tcl
source flow/spc_top/views.tcl
source flow/spc_top/settings.tcl
source flow/spc_top/boundary.tcl
open_top_checkpoint $::env(STAGE_IN) ss
set block [ord::get_db_block]

# Sort the scan flops by clock
set clocks {clk reg_clk}
foreach clock $clocks {
  set flops($clock) {}
  foreach cell [all_registers -clock $clock -cells] { set domain([get_full_name $cell]) $clock }
}
foreach inst [$block getInsts] {
  if {![regexp $scan_twin_flop [[$inst getMaster] getName]]} continue
  set name [string map {\\ ""} [$inst getName]]
  if {![info exists domain($name)]} { error "scan: $name is clocked by neither clock" }
  lappend flops($domain($name)) $inst
}

# Find the synchronizer first stages
# A flop that samples the other clock or a constant counts as one.
set first_stages {}
foreach clock $clocks {
  foreach inst $flops($clock) {
    set data [get_pins [$inst getName]/$scan_data_input]
    set foreign 0
    set driven 0
    foreach source [get_fanin -to $data -startpoints_only -flat] {
      set source_name [get_full_name $source]
      if {$source_name eq [get_full_name $data]} continue
      set driven 1
      set source_inst [string range $source_name 0 [expr {[string last / $source_name] - 1}]]
      if {[info exists domain($source_inst)] && $domain($source_inst) ne $clock} { set foreign 1 }
    }
    if {$foreign || !$driven} { lappend first_stages $inst }
  }
  puts "scan: [llength $flops($clock)] flops on $clock"
}
puts "scan: [llength $first_stages] flops that sample the other clock or a constant, kept off chain ends"

# Find the partition boundary registers
# The clock stage holds them at the partitions' mean arrival, which lies later
# than the mean of the top's registers that sign-off holds the port registers to,
# so a grade may keep them off both chain ends.
set held_late {}
if {$scan_ends_off_boundary} {
  set pixel_clk_pins [get_pins -of_objects [get_cells -filter "ref_name == $pixel_cell" *] -filter "lib_pin_name == clk"]
  find_boundary_registers $pixel_clk_pins $boundary_prefixes
  foreach inst $flops(clk) {
    if {[dict exists $::boundary_copies [string map {\\ ""} [$inst getName]]]} { lappend held_late $inst }
  }
  puts "scan: [llength $held_late] partition boundary flops, kept off chain ends"
}

# Stitch each clock's flops into its own chains
# scan_stitch numbers its port buffers from 0 on every call, so rename them
# after the chain before the next call.
foreach {clock chains} [list reg_clk $scan_reg_clk_chains clk $scan_clk_chains] {
  set ports [lmap chain $chains { list "scan_in\[$chain\]" "scan_out\[$chain\]" }]
  scan_stitch $flops($clock) $ports [concat $first_stages $held_late] $scan_port_buffer $scan_data_pin $scan_output_pin \
    $scan_serpentine_bin $::env(FLOW_CHAINS).$clock $held_late
  set position 0
  foreach chain $chains {
    if {$chain != $position} {
      foreach name {scan_in_buffer scan_out_buffer} { [$block findInst ${name}_$position] rename ${name}_$chain }
      [$block findNet scan_in_buffered_$position] rename scan_in_buffered_$chain
    }
    incr position
  }
}

save_checkpoint $::env(STAGE_OUT)
