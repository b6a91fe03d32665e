# Pixel partition pins

source flow/common/stage.tcl
source flow/spc_pixel/settings.tcl
open_checkpoint $::env(STAGE_IN)

# List port names in bit order
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
  }
  return $names
}

# Find the vertical tracks of the pin layer
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set tracks [$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer]]
lassign [lrange [$tracks getGridX] 0 1] first second
set track_origin [expr {double($first) / $unit}]
set track_pitch [expr {double($second - $first) / $unit}]
set pin_width [expr {double([[[ord::get_db_tech] findLayer $pin_layer] getWidth]) / $unit}]

# Snap x to the nearest track
proc on_track {x} {
  global track_origin track_pitch
  expr {$track_origin + round(($x - $track_origin) / $track_pitch) * $track_pitch}
}

# Spread pins evenly between two x positions
proc place_row {names left right y} {
  global pin_layer pin_length pin_width
  set pitch [expr {($right - $left) / max(1, [llength $names] - 1)}]
  set index 0
  foreach name $names {
    set x [on_track [expr {$left + $index * $pitch}]]
    place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -pin_size [list $pin_width $pin_length]
    incr index
  }
}

# Keep pins 6 um from the corners
set left 6.0
set right [expr {$die_width - 6.0}]
set centre [expr {$die_width / 2}]
set north_y [expr {$die_height - $pin_length / 2}]
set south_y [expr {$pin_length / 2}]

# Place the array pins on the north edge: each column's OR line and its bits of both rows, then the TDC and strobes
set columns [llength [get_ports px_col*]]
set north {}
for {set column 0} {$column < $columns} {incr column} {
  lappend north "px_col\[$column\]" "px_row\[$column\]" "px_row\[[expr {$column + $columns}]\]"
}
lappend north {*}[port_names {px_tdc*}] px_row_valid px_read px_abort px_recharge
place_row $north $left $right $north_y

# Place the mask bits west of clk in the same column order, so that each masking gate lies under its row bits,
# then the control inputs and test pins
set west {}
for {set column 0} {$column < $columns} {incr column} {
  lappend west "mask_bits\[$column\]" "mask_bits\[[expr {$column + $columns}]\]"
}
lappend west {*}[port_names {ctl_* scan_in* rst_n test_mode scan_en}]
place_row $west $left [expr {$centre - 2.0}] $south_y

# Place clk at the centre of the south edge, then status, results and configuration east of it
place_pin -pin_name clk -layer $pin_layer -location [list [on_track $centre] $south_y] -pin_size [list $pin_width $pin_length]
set east [port_names {scan_out* sts_* res_* cfg_*}]
place_row $east [expr {$centre + 2.0}] $right $south_y

# Check that every port has exactly one pin
set placed [llength [lsort -unique [concat $north $west clk $east]]]
set ports [llength [get_ports *]]
puts "pins: $placed of $ports ports placed"
if {$placed != $ports} { error "pins: $ports ports, $placed placed" }

save_checkpoint $::env(STAGE_OUT)
