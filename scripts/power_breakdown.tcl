# Power of each cell under one activity

source scripts/idle_power.tcl

# Write each cell's power, and whether its output carries a clock
set scene [sta::cmd_scene]
set out [open $::env(POWER_INSTANCES) w]
set count 0
foreach inst [get_cells *] {
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  set clock 0
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    if {[llength [get_property $pin clocks]]} { set clock 1 }
  }
  puts $out [list [get_full_name $inst] [get_property $inst ref_name] $internal $switching $leakage $clock]
  incr count
}
close $out
puts "power_breakdown: wrote $count cells to $::env(POWER_INSTANCES)"
