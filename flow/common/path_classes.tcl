# Worst setup slack by path class

source flow/common/stage.tcl
set level $::env(CLASS_LEVEL)
if {$level eq "spc_top"} {
  source flow/spc_top/views.tcl
  open_top_checkpoint $::env(STAGE_IN) {ss ff}
} else {
  open_checkpoint $::env(STAGE_IN)
}
estimate_parasitics -placement
set report [open $::env(CLASS_REPORT) w]

# Classes by their end points, or by the cells that start them
set classes(spc_pixel) {
  "column capture from the array" {-from [get_ports px_col*]}
  "trigger tree" {-to [get_cells u_trigger.*]}
  "TDC decode" {-to [get_cells u_tdc.*]}
  "row mask" {-to [get_cells u_row_mask.*]}
  "popcount tree" {-to [get_cells u_popcount.*]}
  "accumulators" {-to [get_cells u_accumulator.*]}
  "result port" {-to [get_cells u_result.*]}
  "configuration" {-to [get_cells u_config.*]}
  "control" {-to [get_cells u_control.*]}
}
set classes(spc_top) {
  "SRAM read into the capture registers" {-from [get_cells u_mask_store.u_mask*.u_sram]}
  "SRAM pins" {-to [get_cells u_mask_store.u_mask*.u_sram]}
  "mask bits into the partitions" {-to [get_pins u_pixel*/mask_bits*]}
  "correction lanes" {-to [get_cells u_correction.*]}
  "timestamp sorter" {-to [get_cells u_sorter.*]}
  "event builder" {-to [get_cells u_builder.*]}
  "event FIFO" {-to [get_cells u_fifo.*]}
  "sequencer" {-to [get_cells u_sequencer.*]}
  "die validation" {-to [get_cells u_validation.*]}
  "control registers" {-to [get_cells u_control.*]}
  "register port" {-to [get_cells u_register_port.*]}
  "partition outputs into the top" {-from [get_cells u_pixel*]}
}

# Report each class's worst path
foreach {name selection} $classes($level) {
  set objects [eval list $selection]
  with_output_to_variable text { report_checks -path_delay max -group_path_count 1 {*}$objects -format end -digits 3 }
  set slacks [lmap {match value} [regexp -all -inline {(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] { set value }]
  if {![llength $slacks]} {
    error "path_classes: no path read for $name"
  }
  set slack [tcl::mathfunc::min {*}$slacks]
  puts $report [format "%-40s %s" $name $slack]
  puts "path_classes: $name $slack"
}
close $report
