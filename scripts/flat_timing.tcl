# Flat timing of one mode and corner

set name flat_timing
source [file join [file dirname [info script]] flat_session.tcl]

# Measure the worst and total negative slack of the paths that a filter keeps
proc measure {side scope filter} {
  set delay [expr {$side eq "setup" ? "max" : "min"}]
  set worst [find_timing_paths -path_delay $delay {*}$filter -group_path_count 1 -endpoint_path_count 1]
  if {![llength $worst]} {
    emit slack $side $scope none 0 0
    return
  }
  set wns [lindex [lsort -real [lmap end $worst { get_property $end slack }]] 0]
  set failing [find_timing_paths -path_delay $delay {*}$filter -slack_max 0 -group_path_count 1000000 -endpoint_path_count 1]
  set tns 0.0
  foreach end $failing {
    set tns [expr {$tns + [get_property $end slack]}]
  }
  emit slack $side $scope [format %.4f $wns] [format %.4f $tns] [llength $failing]
}

# Time the whole design, then the paths at and inside each partition copy
foreach side {setup hold} {
  measure $side all {}
  foreach instance $instances {
    set inputs [get_pins -quiet $instance/* -filter "direction == input"]
    set outputs [get_pins -quiet $instance/* -filter "direction == output"]
    if {![llength $inputs] || ![llength $outputs]} { error "$label no boundary pins found on $instance" }
    set cells [get_cells $instance/*]
    measure $side $instance/in [list -through $inputs]
    measure $side $instance/out [list -through $outputs]
    measure $side $instance/inside [list -from $cells -to $cells]
  }
  puts "$label $side measured"
}

# Keep the worst paths for diagnosis
set folder [file dirname $::env(FLAT_RESULT)]
report_checks -path_delay max -group_path_count 10 -digits 3 > $folder/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $folder/hold.rpt

# Keep the worst path inside each copy with its whole clock tree, to set beside the partition's own report
set inside [open $folder/inside_setup.rpt w]
foreach instance $instances {
  set cells [get_cells $instance/*]
  with_output_to_variable text {
    report_checks -path_delay max -from $cells -to $cells -format full_clock_expanded -fields {slew cap fanout} -digits 4
  }
  puts $inside "== $instance\n$text"
}
close $inside

emit done
close $result
puts "$label done"
