# Standard-cell power of one level under one activity

foreach lef $::env(POWER_LEFS) { read_lef $lef }
foreach lib $::env(POWER_LIBS) { read_liberty $lib }

# Read the layout with its parasitics, or estimate them from the placement
if {$::env(POWER_SPEF) ne ""} {
  read_verilog $::env(POWER_NETLIST)
  link_design $::env(POWER_TOP)
  read_sdc $::env(POWER_SDC)
  read_spef $::env(POWER_SPEF)
  puts "idle_power: parasitics from $::env(POWER_SPEF)"
} else {
  read_def $::env(POWER_DEF)
  read_sdc $::env(POWER_SDC)
  source $::env(POWER_RC)
  estimate_parasitics -placement
  puts "idle_power: parasitics estimated from the placement in $::env(POWER_DEF)"
}

# Index the nets by their plain names, as the simulator writes them
set nets [dict create]
foreach net [get_nets *] {
  dict set nets [string map {\\ {}} [get_full_name $net]] $net
}

# Put each simulated net's activity on every pin of the net and on its input port.
# The simulator writes nets only, where read_saif would annotate the ports alone.
# Clock ports are left to the SDC, which sets their activity.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
source $::env(POWER_ACTIVITY)
set missing 0
foreach {name density duty} $activity {
  if {![dict exists $nets $name]} {
    incr missing
    continue
  }
  set net [dict get $nets $name]
  set pins [get_pins -quiet -of_objects $net]
  if {[llength $pins]} { set_power_activity -pins $pins -density $density -duty $duty }
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input" && [get_full_name $port] ni $clock_ports} {
      set_power_activity -input_ports $port -density $density -duty $duty
    }
  }
}
puts "idle_power: [expr {[llength $activity] / 3}] simulated nets, $missing not in the netlist"

# Count the annotated pins
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set annotated 0
set unannotated 0
foreach {- source count} [regexp -all -inline -line {^(\w+)\s+(\d+)$} $annotation] {
  if {$source eq "unannotated"} { incr unannotated $count } else { incr annotated $count }
}
puts "idle_power_pins $annotated $unannotated"

# Report the groups, macros and pads apart
report_power
report_power -format json -digits 6 > $::env(POWER_JSON)
