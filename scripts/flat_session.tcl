# Flat session of both levels

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set label "$name: $mode $corner:"
set result [open $::env(FLAT_RESULT) w]
set_thread_count $::env(FLAT_THREADS)

proc emit {args} {
  puts $::result [join $args \t]
  flush $::result
}

# Read both levels and link the top with the partitions as modules
foreach lef $::env(FLAT_LEFS) {
  read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_PIXEL_NETLIST)
link_design -hier spc_top
puts "$label linked [llength [get_cells -hierarchical *]] instances"

# Check the partition copies
set instances $::env(FLAT_INSTANCES)
foreach instance $instances {
  set cell [get_cells -quiet $instance]
  if {$cell eq ""} { error "$label no instance $instance in the top netlist" }
  set leaves [llength [get_cells -quiet $instance/*]]
  if {$leaves == 0} { error "$label $instance has no cells, so it was linked as a black box" }
  puts "$label $instance holds $leaves cells"
}

# Annotate the top and each partition copy
proc read_parasitics {} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach instance $::instances {
    read_spef -path $instance $::env(FLAT_PIXEL_SPEF)
  }
}
read_parasitics
puts "$label read the top SPEF and [llength $instances] partition SPEFs"

# Read the mode's constraints behind a built tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
puts "$label read $::env(FLAT_SDC) with clocks [lmap clock [all_clocks] { get_full_name $clock }]"

# Read the parasitics again, because loads that the SDC sets after a SPEF are not timed until it is read anew
read_parasitics

# Count drivers without parasitics and those of them that have loads
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set counts [dict create unannotated -1 partial -1]
set loaded {}
foreach line [split $annotation \n] {
  set line [string trim $line]
  if {$line eq ""} continue
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    dict set counts unannotated $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    dict set counts partial $count
  } elseif {[llength $line] == 1} {
    set pin [get_pins -quiet $line]
    if {$pin eq ""} { error "$label the annotation report names $line, which is no pin" }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == 0"]
    set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] || [llength $ports]} { lappend loaded [get_full_name $pin] }
  } else {
    error "$label unparsed line in the annotation report: $line"
  }
}
if {[dict get $counts unannotated] < 0 || [dict get $counts partial] < 0} {
  error "$label the annotation report has no driver counts"
}
emit drivers [dict get $counts unannotated] [dict get $counts partial] [llength $loaded]
foreach pin $loaded {
  emit unannotated $pin
}
puts "$label [dict get $counts unannotated] drivers without parasitics, [dict get $counts partial] in part, [llength $loaded] of them loaded"

