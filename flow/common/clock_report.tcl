# Clock arrival at the port registers

# Report, at each corner, how far the registers on port paths lie from the mean clock arrival
proc report_port_registers {file limit} {
  set registers {}
  foreach port [all_inputs -no_clocks] {
    lappend registers {*}[get_fanout -from $port -endpoints_only -only_cells]
  }
  foreach port [all_outputs] {
    lappend registers {*}[get_fanin -to $port -startpoints_only -only_cells]
  }
  set registers [lsort -unique $registers]
  set report [open $file w]
  set worst 0.0
  foreach corner [sta::corners] {
    set name [$corner name]
    set mean [mean_clock_arrival clk $name]
    set spread 0.0
    set farthest ""
    foreach register $registers {
      foreach pin [get_pins -of_objects $register -filter "is_register_clock == 1"] {
        with_output_to_variable text { report_arrival -scene $name -digits 6 $pin }
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} continue
        set arrival [expr {($early + $late) / 2}]
        if {abs($arrival - $mean) > $spread} {
          set spread [expr {abs($arrival - $mean)}]
          set farthest [get_full_name $pin]
        }
      }
    }
    puts $report [format "corner %s mean %.3f ns, %d port registers, farthest %.3f ns off at %s" $name $mean [llength $registers] $spread $farthest]
    set worst [expr {max($worst, $spread)}]
  }
  puts $report [format "worst %.3f ns, limit %.3f ns" $worst $limit]
  close $report
  puts [format "clock: port registers within %.3f ns of the mean arrival, limit %.3f ns" $worst $limit]
  return $worst
}
