# Boundary register balance

# Read the rising clk arrival at a pin, midway between early and late
proc clock_pin_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "boundary: no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# Read a clock tree path table of the partition view, as index and values
proc liberty_table {text type} {
  set pattern "timing_type\\s*:\\s*$type\\s*;\\s*cell_rise\\s*\\((\\w+)\\)\\s*\\x7b\\s*values\\s*\\(\"(\[^\"\]+)\"\\)"
  if {![regexp $pattern $text -> template values]} { error "boundary: the partition view has no $type table" }
  set pattern "lu_table_template\\s*\\($template\\)\\s*\\x7b\[^\\x7d\]*index_1\\s*\\(\"(\[^\"\]+)\"\\)"
  if {![regexp $pattern $text -> index]} { error "boundary: the partition view has no template $template" }
  list [split [string map {" " ""} $index] ,] [split [string map {" " ""} $values] ,]
}

proc table_value {table x} {
  lassign $table index values
  set last [expr {[llength $index] - 1}]
  for {set step 1} {$step < $last && [lindex $index $step] < $x} {incr step} {}
  set x0 [lindex $index $step-1]
  set x1 [lindex $index $step]
  set y0 [lindex $values $step-1]
  set y1 [lindex $values $step]
  expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}
}

proc read_internal_paths {cell corners} {
  set ::internal_paths {}
  foreach corner $corners {
    set view [lsearch -inline -glob $::env(TOP_LIBS_[string toupper $corner]) *$cell*]
    if {$view eq ""} { error "boundary: no $cell view at $corner" }
    set handle [open $view]
    set text [read $handle]
    close $handle
    dict set ::internal_paths $corner [list [liberty_table $text min_clock_tree_path] [liberty_table $text max_clock_tree_path]]
  }
}

# Mean arrival at a partition's registers: its clk pin plus the view's tree at the pin's slew
proc partition_arrival {pin corner} {
  with_output_to_variable text { report_slews -scenes $corner -digits 4 $pin }
  if {![regexp {\^ ([-0-9.]+):([-0-9.]+)} $text -> early_slew late_slew]} {
    error "boundary: no slew at [get_full_name $pin]"
  }
  lassign [dict get $::internal_paths $corner] early late
  set inside [expr {([table_value $early $early_slew] + [table_value $late $late_slew]) / 2}]
  expr {[clock_pin_arrival $pin $corner] + $inside}
}

# Find the top registers on the ports of each partition, by their clock pins
proc find_boundary_registers {pixel_pins prefixes} {
  set ::register_pins {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
    dict set ::register_pins [get_full_name $cell] $pin
  }
  set ::boundary_copies {}
  foreach pin $pixel_pins {
    set copy [get_full_name [get_cells -of_objects $pin]]
    foreach prefix $prefixes {
      foreach port [get_pins -quiet $copy/$prefix*] {
        if {[get_property $port direction] eq "input"} {
          set cells [get_fanin -to $port -startpoints_only -only_cells]
        } else {
          set cells [get_fanout -from $port -endpoints_only -only_cells]
        }
        foreach cell $cells {
          set name [get_full_name $cell]
          if {[dict exists $::register_pins $name]} { dict set ::boundary_copies $name $copy $pin }
        }
      }
    }
  }
  if {![dict size $::boundary_copies]} { error "boundary: no top register on the ports $prefixes" }
  return [dict size $::boundary_copies]
}

# Distance of each boundary register from its target at one corner. A register
# on the ports of several copies takes the mean of their targets.
proc boundary_needs {pixel_pins corner} {
  set targets {}
  foreach pin $pixel_pins {
    set copy [get_full_name [get_cells -of_objects $pin]]
    if {[info exists ::held_targets] && [dict exists $::held_targets $corner $copy]} {
      dict set targets $copy [dict get $::held_targets $corner $copy]
    } else {
      dict set targets $copy [partition_arrival $pin $corner]
    }
  }
  set needs {}
  dict for {name copies} $::boundary_copies {
    set arrival [clock_pin_arrival [dict get $::register_pins $name] $corner]
    set shared [lmap copy [dict keys $copies] { dict get $targets $copy }]
    dict set needs $name [expr {[tcl::mathop::+ {*}$shared] / [llength $shared] - $arrival}]
  }
  list $targets $needs
}

# Hold each copy's target at its present arrival for the rounds that follow
proc hold_boundary_targets {pixel_pins corners} {
  set ::held_targets {}
  foreach corner $corners {
    foreach pin $pixel_pins {
      dict set ::held_targets $corner [get_full_name [get_cells -of_objects $pin]] [partition_arrival $pin $corner]
    }
  }
}

# Report the top registers of each copy against its target, and return the needs
proc boundary_summary {pixel_pins corner label report} {
  lassign [boundary_needs $pixel_pins $corner] targets needs
  dict for {copy target} $targets {
    set offsets {}
    dict for {name need} $needs {
      if {[dict exists [dict get $::boundary_copies $name] $copy]} { lappend offsets [expr {-$need}] }
    }
    set mean [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    puts $report [format "boundary %s %s %s: target %.3f ns, %d top registers from %+.3f to %+.3f ns, mean %+.3f" \
      $label $corner $copy $target [llength $offsets] [tcl::mathfunc::min {*}$offsets] \
      [tcl::mathfunc::max {*}$offsets] $mean]
  }
  return $needs
}

# Clock tree cells pass the clock on, registers end it, and any other cell
# blocks a delay above it
proc clock_output {cell} {
  if {[get_property $cell is_clock_gate] || [get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    return [get_pins -of_objects $cell -filter "direction == output"]
  }
  return ""
}

proc clock_input {cell} {
  if {[get_property $cell is_clock_gate]} {
    set pins [get_pins -of_objects $cell -filter "is_clock"]
  } else {
    set pins [get_pins -of_objects $cell -filter "direction == input"]
  }
  if {[llength $pins] != 1} { return "" }
  return $pins
}

proc sinks_below {net} {
  set key [get_full_name $net]
  if {[dict exists $::below $key]} { return [dict get $::below $key] }
  set found {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set out [clock_output $cell]
    if {[llength $out] == 1 && [llength [get_nets -quiet -of_objects $out]]} {
      lappend found {*}[sinks_below [get_nets -of_objects $out]]
    } elseif {[dict exists $::register_pins $name]} {
      lappend found $name
    } else {
      lappend found "other:$name"
    }
  }
  dict set ::below $key $found
  return $found
}

proc all_early {names early} {
  foreach name $names {
    if {![dict exists $early $name]} { return 0 }
  }
  return 1
}

# Registers that launch to or capture from the event and scan ports, as a dict of names
proc port_register_names {} {
  set names {}
  foreach port [get_ports {ev_* scan_in* scan_out*}] {
    if {[get_property $port direction] eq "input"} {
      set cells [get_fanout -from $port -endpoints_only -only_cells]
    } else {
      set cells [get_fanin -to $port -startpoints_only -only_cells]
    }
    foreach cell $cells {
      set name [get_full_name $cell]
      if {[dict exists $::register_pins $name]} { dict set names $name 1 }
    }
  }
  return $names
}

# Mean clock arrival over every register of the top at one corner
proc mean_register_arrival {corner} {
  set arrivals [lmap pin [dict values $::register_pins] { clock_pin_arrival $pin $corner }]
  expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Hand-built trunk and tap buffers are kept, so a delay goes below them
proc kept_cell {cell} {
  set inst [[ord::get_db_block] findInst [get_full_name $cell]]
  expr {$inst ne "NULL" && [$inst isDoNotTouch]}
}

# Delay the early registers by one buffer each, from the highest net whose
# registers are all early, or at their own pins where a leaf net mixes them
# with others. A whole net is delayed at the input of the cell that drives it,
# because a small buffer in front of a strong driver's load added up to 0.6 ns.
# Where boundary_delay_below_gates is set, a delay stays below the clock gate
# of its branch, so that it stops with the gate in armed idle.
# Returns the number of early registers and of buffers inserted.
proc delay_early_registers {needs tolerance prefix small_buffer leaf_buffer} {
  set early {}
  dict for {name need} $needs {
    if {$need > $tolerance} { dict set early $name $need }
  }
  set ::below {}
  set chosen {}
  dict for {name need} $early {
    set net [get_nets -of_objects [dict get $::register_pins $name]]
    while 1 {
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} break
      set cell [get_cells -of_objects $driver]
      if {[kept_cell $cell]} break
      if {$::boundary_delay_below_gates && [get_property $cell is_clock_gate]} break
      set input [clock_input $cell]
      if {$input eq "" || [clock_output $cell] eq ""} break
      set parent [get_nets -quiet -of_objects $input]
      if {![llength $parent] || ![all_early [sinks_below $parent] $early]} break
      set net $parent
    }
    dict set chosen [get_full_name $net] $net
  }
  set index 0
  dict for {key net} $chosen {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set input ""
    if {[llength $driver] == 1 && ![kept_cell [get_cells -of_objects $driver]]} {
      set input [clock_input [get_cells -of_objects $driver]]
      if {$::boundary_delay_below_gates && [get_property [get_cells -of_objects $driver] is_clock_gate]} { set input "" }
    }
    if {![all_early [sinks_below $net] $early]} {
      set loads [lmap pin [get_pins -of_objects $net -filter "direction == input"] {
        if {![dict exists $early [get_full_name [get_cells -of_objects $pin]]]} continue
        set pin
      }]
    } elseif {$input ne ""} {
      set loads $input
    } else {
      set loads [get_pins -of_objects $net -filter "direction == input"]
    }
    set buffer [expr {[llength $loads] > 4 ? $leaf_buffer : $small_buffer}]
    puts "boundary: ${prefix}_$index in front of [llength $loads] pins, below [get_full_name $net]"
    insert_buffer -buffer_cell $buffer -load_pins $loads -buffer_name ${prefix}_$index -net_name ${prefix}_$index
    incr index
  }
  list [dict size $early] $index
}
