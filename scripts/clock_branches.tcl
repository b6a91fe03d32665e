# Clock branches of both levels

set name clock_branches
source [file join [file dirname [info script]] flat_session.tcl]

set clock_name $::env(CLOCK_NAME)
set clock [get_clocks -quiet $clock_name]
if {$clock eq ""} { error "$label the SDC defines no clock $clock_name" }
set head "($clock_name ^) r "

# Follow a clock net back to the nearest clock gate, or to the port or boundary pin that feeds it
proc branch_of_net {net} {
  set key [get_full_name $net]
  if {[info exists ::branch($key)]} { return $::branch($key) }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output && is_hierarchical == 0"]
  if {[llength $drivers] == 1} {
    set cell [get_cells -of_objects $drivers]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[string match $::gate_pattern [get_property $cell ref_name]]} {
      set found [get_full_name $cell]
    } elseif {[llength $inputs] == 1} {
      set found [branch_of_net [get_nets -of_objects $inputs]]
    } else {
      set found "driver:[get_full_name $drivers]"
    }
  } elseif {[llength $drivers] > 1} {
    set found "drivers:[get_full_name [lindex $drivers 0]]"
  } else {
    set ports [get_ports -quiet -of_objects $net]
    set pins [get_pins -quiet -of_objects $net -filter "is_hierarchical == 1"]
    if {[llength $ports]} {
      set found "port:[get_full_name [lindex $ports 0]]"
    } elseif {[llength $pins]} {
      set found "boundary:[get_full_name [lindex $pins 0]]"
    } else {
      set found "undriven:$key"
    }
  }
  set ::branch($key) $found
  return $found
}

# Read the rising-edge arrival at a clock pin, early and late, or nothing where the clock does not reach
proc arrival {pin} {
  with_output_to_variable text { report_arrival -digits 6 $pin }
  set at [string first $::head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $::head]}] end] %f:%f early late] != 2} {
    return {}
  }
  list $early $late
}

# List every register and macro clock pin of the clock with its branch
set gate_pattern $::env(CLOCK_GATE_CELL)
set sinks [all_registers -clock $clock -clock_pins]
if {![llength $sinks]} { error "$label no register clock pins on $clock_name" }
set roots {}
foreach pin $sinks {
  set gate [branch_of_net [get_nets -of_objects $pin]]
  dict incr roots $gate
  set cell [get_cells -of_objects $pin]
  set times [arrival $pin]
  if {![llength $times]} { error "$label no rising $clock_name arrival at [get_full_name $pin]" }
  emit sink [get_full_name $pin] [get_property $cell ref_name] $gate {*}$times
  set sink_of([get_full_name $cell]) [get_full_name $pin]
}
puts "$label [llength $sinks] clock pins on $clock_name traced to [dict size $roots] branch roots"

# List the clock gates of the clock with the arrival at their outputs
foreach cell [get_cells -hierarchical -filter "ref_name =~ $gate_pattern"] {
  set times [arrival [get_pins [get_full_name $cell]/$::env(CLOCK_GATE_OUTPUT)]]
  if {[llength $times]} { emit gate [get_full_name $cell] {*}$times }
}

# Find the cells on each side of every boundary pin of the named groups.
# Clock gates enabled from the boundary, and antenna diodes and the router's open-output antenna
# cells on its nets, are listed apart from the registers.
proc drives_nothing {cell} {
  foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $out]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} { return 0 }
    if {[llength $net] && [llength [get_ports -quiet -of_objects $net]]} { return 0 }
  }
  return 1
}

proc boundary {instance pin side role cells} {
  foreach cell $cells {
    set name [get_full_name $cell]
    set ref [get_property $cell ref_name]
    if {[info exists ::sink_of($name)]} {
      emit boundary $instance [get_name $pin] $side $role register $::sink_of($name)
    } elseif {[string match $::gate_pattern $ref]} {
      emit boundary $instance [get_name $pin] $side $role gate $name
    } elseif {[drives_nothing $cell]} {
      emit boundary $instance [get_name $pin] $side $role load $name
    } else {
      emit boundary $instance [get_name $pin] $side $role other $name:$ref
    }
  }
}

# Read each copy's clock arrival at the first cell inside its clk pin
foreach instance $instances {
  set loads [get_pins -quiet -of_objects [get_nets -quiet $instance/clk] -filter "direction == input && is_hierarchical == 0"]
  set loads [lmap load $loads { if {[string first "$instance/" [get_full_name $load]] != 0} continue; set load }]
  if {![llength $loads]} { error "$label no cell inside $instance on its clk pin" }
  set times [arrival [lindex $loads 0]]
  if {![llength $times]} { error "$label no rising $clock_name arrival inside $instance/clk" }
  emit clock_pin $instance [get_full_name [lindex $loads 0]] {*}$times

  # Walk back through the balance buffers in front of the pin
  set count 0
  set start [lindex $loads 0]
  set net [get_nets -quiet -of_objects [get_pins $instance/clk]]
  while 1 {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output && is_hierarchical == 0"]
    if {[llength $driver] != 1} break
    set cell [get_cells -of_objects $driver]
    if {![string match $::env(CLOCK_BALANCE_CELL) [get_full_name $cell]]} break
    set start [get_pins -of_objects $cell -filter "direction == input"]
    set net [get_nets -of_objects $start]
    incr count
  }
  set times [arrival $start]
  if {![llength $times]} { error "$label no rising $clock_name arrival at [get_full_name $start]" }
  emit balance $instance $count {*}$times
}

# Trace the boundary of each copy
foreach instance $instances {
  set count 0
  foreach prefix $::env(CLOCK_BOUNDARY) {
    foreach pin [get_pins -quiet $instance/$prefix*] {
      set inward [expr {[get_property $pin direction] eq "input"}]
      set launch [get_fanin -to $pin -startpoints_only -only_cells]
      set capture [get_fanout -from $pin -endpoints_only -only_cells]
      boundary $instance $pin [expr {$inward ? "top" : "partition"}] launch $launch
      boundary $instance $pin [expr {$inward ? "partition" : "top"}] capture $capture
      emit pin $instance [get_name $pin] [get_property $pin direction] [llength $launch] [llength $capture]
      incr count
    }
  }
  if {!$count} { error "$label no pins of the groups $::env(CLOCK_BOUNDARY) on $instance" }
  puts "$label $instance has $count boundary pins"
}

emit done
close $result
puts "$label done"
