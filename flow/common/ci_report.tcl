# Placement checks for CI

source flow/common/stage.tcl
open_checkpoint $::env(STAGE_IN)
set block [ord::get_db_block]
set report [open $::env(CI_REPORT) w]

# Write one section with its count
proc section {report name items} {
  puts $report "section $name [llength $items]"
  foreach item $items { puts $report "  $item" }
  puts "ci: $name [llength $items]"
}

# Count endpoints that no constraint times
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set endpoints [lmap line [split $text "\n"] {
  if {![string match "  *" $line]} continue
  string trim $line
}]
section $report unconstrained_endpoints $endpoints

# Find macros off the die, unplaced or overlapping
set die [$block getDieArea]
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
set illegal {}
foreach macro $macros {
  set box [$macro getBBox]
  if {![$macro isPlaced] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend illegal [$macro getName]
    continue
  }
  foreach other $macros {
    if {$other eq $macro} continue
    set edge [$other getBBox]
    if {[$box xMin] < [$edge xMax] && [$edge xMin] < [$box xMax] && [$box yMin] < [$edge yMax] && [$edge yMin] < [$box yMax]} {
      lappend illegal "[$macro getName] overlaps [$other getName]"
    }
  }
}
puts $report "macros [llength $macros]"
section $report illegal_macros $illegal

# Find supply pins off their supply net
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} { lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
section $report unconnected_supplies $open_supplies

# Check that every supply net's shapes join its pins
set broken {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName]} message]} { lappend broken "[$net getName]: $message" }
}
section $report broken_grids $broken

close $report
