# Worst slack of every path class through the mask SRAMs, one mode and corner a session
#
# The session is set up as sign-off's timing session is: the corner's Liberty, the final layout,
# sign-off's SPEF of that corner, the mode's SDC read from the project's root, propagated clocks,
# on-chip variation, recovery, removal and gating checks, and the SPEF read again after the SDC.
#
# Environment: SRAM_PATHS_ROOT (project root, where the SDC's own source lines resolve),
# SRAM_PATHS_LIBS, SRAM_PATHS_ODB, SRAM_PATHS_SPEF, SRAM_PATHS_SDC, SRAM_PATHS_MODE,
# SRAM_PATHS_CORNER, SRAM_PATHS_OUT (a TSV: class, side, worst slack in ns, paths, endpoint, startpoint)
# and optionally SRAM_PATHS_THREADS.

set label "sram_paths: $::env(SRAM_PATHS_MODE) $::env(SRAM_PATHS_CORNER):"
set_thread_count [expr {[info exists ::env(SRAM_PATHS_THREADS)] ? $::env(SRAM_PATHS_THREADS) : 1}]
suppress_message STA 1212
foreach lib $::env(SRAM_PATHS_LIBS) { read_liberty $lib }
read_db $::env(SRAM_PATHS_ODB)
proc read_parasitics {} {
  set spef $::env(SRAM_PATHS_SPEF)
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
read_parasitics
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(SRAM_PATHS_MODE)
set ::SIGNOFF_CORNER $::env(SRAM_PATHS_CORNER)
cd $::env(SRAM_PATHS_ROOT)
source $::env(SRAM_PATHS_SDC)
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics
puts "$label read $::env(SRAM_PATHS_SDC)"

set out [open $::env(SRAM_PATHS_OUT) w]
proc ns {seconds} { format %.4f [expr {$seconds * 1e9}] }

# The worst path of a class and the number of endpoints that it covers
proc measure {class filter} {
  foreach {side delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay {*}$filter -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      puts $::out [join [list $class $side none 0 - -] \t]
      continue
    }
    set worst [lindex $ends 0]
    foreach end $ends { if {[$end slack] < [$worst slack]} { set worst $end } }
    set start [get_full_name [get_property $worst startpoint]]
    puts $::out [join [list $class $side [ns [$worst slack]] [llength $ends] [get_full_name [$worst pin]] $start] \t]
    flush $::out
  }
  puts "$::label $class measured"
}

set srams {u_mask_store.u_mask*.u_sram}
measure read [list -from [get_pins $srams/clk*]]
measure mask_to_partition [list -from [get_pins u_mask_store.g_capture*capture_word*/CLK] -to [get_pins u_pixel*/mask_bits*]]
measure address [list -to [get_pins [list $srams/addr0* $srams/addr1*]]]
measure data [list -to [get_pins $srams/din0*]]
measure write_mask [list -to [get_pins $srams/wmask0*]]
measure control [list -to [get_pins [list $srams/csb0 $srams/csb1 $srams/web0]]]
measure sram_clock_gate [list -to [get_pins u_mask_store.u_gate_sram.u_cell/GATE]]
# The cells on each SRAM clock pin's path back to the port. Only clock buffers and the gate above
# are expected, so that the gate's own check is the only gating check on that clock.
proc clock_cells {pin} {
  set found {}
  while {1} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} break
    set cell [get_cells -of_objects $driver]
    lappend found [get_full_name $cell]:[get_property $cell ref_name]
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {$pin eq ""} { set pin [get_pins -quiet -of_objects $cell -filter "direction == input"] }
    if {[llength $pin] != 1} { lappend found "(stopped at [llength $pin] inputs)"; break }
  }
  return $found
}
set logic {}
foreach pin [get_pins $srams/clk*] {
  foreach cell [clock_cells $pin] {
    if {![regexp {__clkbuf_} $cell]} { dict set logic $cell 1 }
  }
}
puts $out [join [list sram_clock_cells - - [dict size $logic] [join [dict keys $logic] " "] -] \t]

# The whole design, for reference
measure all {}
close $out
puts "$label done"
