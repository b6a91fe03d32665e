# Top level floorplan

source flow/common/stage.tcl
source flow/spc_top/views.tcl
source flow/spc_top/settings.tcl
open_top_netlist $::env(FLOW_NETLIST) ss
set block [ord::get_db_block]
set report [open $::env(FLOW_REPORTS)/floorplan.rpt w]

# Fit whole rows and sites inside the margin
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(KIT_SITE)]
  if {$site ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set core_x [format %.3f [expr {ceil($core_margin / $site_width) * $site_width}]]
set core_y [format %.3f [expr {ceil($core_margin / $row_height) * $row_height}]]
set sites [expr {int(($die_width - $core_margin - $core_x) / $site_width)}]
set rows [expr {int(($die_height - $core_margin - $core_y) / $row_height)}]
set core_right [format %.3f [expr {$core_x + $sites * $site_width}]]
set core_top [format %.3f [expr {$core_y + $rows * $row_height}]]
initialize_floorplan -site $::env(KIT_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y $core_right $core_top]
source $::env(KIT_TRACKS)
puts $report "die_um 0 0 $die_width $die_height"
puts $report "core_um $core_x $core_y $core_right $core_top"

# Place the partitions
set pixels [insts_of $pixel_cell]
if {[llength $pixels] != 4} { error "floorplan: [llength $pixels] instances of $pixel_cell, 4 expected" }
set pixel_master [[lindex $pixels 0] getMaster]
set pixel_width [microns [$pixel_master getWidth]]
set pixel_height [microns [$pixel_master getHeight]]
set strap4_pitch [met4_strap_pitch $strap4_pitch_target]
set pixel_pitch [expr {ceil(($pixel_width + $pixel_channel) / $strap4_pitch) * $strap4_pitch}]
set pixel_span [expr {3 * $pixel_pitch + $pixel_width}]
set column_pitch [track_pitch met4]
set pixel_x [expr {round(($die_width - $pixel_span) / 2 / $column_pitch) * $column_pitch}]
set band_rows [expr {round($north_band / $row_height)}]
set pixel_top [expr {$core_top - $band_rows * $row_height}]
set pixel_y [expr {$pixel_top - $pixel_height}]
foreach inst $pixels {
  place_macro -macro_name [$inst getName] -location [list $pixel_x $pixel_y] -orientation R0 -exact
  puts $report "macro [$inst getName] [um $pixel_x] [um $pixel_y] R0"
  set pixel_x [expr {$pixel_x + $pixel_pitch}]
}
puts $report "pixel_size_um $pixel_width $pixel_height"
puts $report "pixel_pitch_um [um $pixel_pitch] strap4_pitch_um [um $strap4_pitch]"
puts $report "north_band_um [um [expr {$core_top - $pixel_top}]]"

# Place the SRAMs turned, each pair's port 0 facing their shared channel
set srams [insts_of $sram_cell]
if {[llength $srams] != 8} { error "floorplan: [llength $srams] instances of $sram_cell, 8 expected" }
set sram_master [[lindex $srams 0] getMaster]
set sram_width [microns [$sram_master getHeight]]
set sram_height [microns [$sram_master getWidth]]
set sram_span [expr {8 * $sram_width + 6 * $sram_channel + $sram_centre_channel}]
set sram_x0 [expr {($die_width - $sram_span) / 2}]
set index 0
foreach inst $srams {
  set x [expr {$sram_x0 + $index * ($sram_width + $sram_channel)}]
  if {$index >= 4} { set x [expr {$x + $sram_centre_channel - $sram_channel}] }
  set orient [expr {$index % 2 ? "MXR90" : "R90"}]
  place_macro -macro_name [$inst getName] -location [list $x $sram_row_y] -orientation $orient -exact
  puts $report "macro [$inst getName] [um $x] [um $sram_row_y] $orient"
  incr index
}
set sram_top [expr {$sram_row_y + $sram_height}]
puts $report "sram_row_um [um $sram_x0] [um $sram_row_y] [um [expr {$sram_x0 + $sram_span}]] [um $sram_top]"

# Cut rows and place taps
tapcell -distance $tap_distance -tapcell_master $::env(KIT_TAP_CELL) \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep the placer out of the channels
set edges [list [dbu $core_x]]
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $srams] {
  lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
}
lappend edges [dbu $core_right]
set channels 0
foreach {left right} $edges {
  set blockage [odb::dbBlockage_create $block $left [dbu $sram_row_y] $right [dbu $sram_top]]
  $blockage setSoft
  incr channels
}
set blockage [odb::dbBlockage_create $block [dbu $core_x] [dbu $core_y] [dbu $core_right] [dbu $sram_row_y]]
$blockage setSoft
puts $report "soft_blockages [incr channels]"

# Pin the pixel ports above their partition pins
set tech [ord::get_db_tech]
set pin_grid [$block findTrackGrid [$tech findLayer $pin_layer]]
lassign [lrange [$pin_grid getGridX] 0 1] first second
set track_origin [microns $first]
set track_pitch [microns [expr {$second - $first}]]
set pin_width [microns [[$tech findLayer $pin_layer] getWidth]]

proc on_track {x} {
  global track_origin track_pitch
  expr {$track_origin + round(($x - $track_origin) / $track_pitch) * $track_pitch}
}

set placed 0
set north_y [expr {$die_height - $pin_length / 2}]
foreach inst $pixels {
  regexp {(\d+)$} [$inst getName] -> index
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match px_* $pin]} continue
    set port [string replace $pin 0 2 "px${index}_"]
    set box [$iterm getBBox]
    set x [on_track [microns [expr {([$box xMin] + [$box xMax]) / 2}]]]
    place_pin -pin_name $port -layer $pin_layer -location [list $x $north_y] -pin_size [list $pin_width $pin_length]
    incr placed
  }
}
puts $report "north_pins $placed"

# Pin the other ports in the central channel
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
  }
  return $names
}
set south [port_names {reg_addr* reg_wdata* reg_we reg_req reg_ack reg_rdata* reg_rst_n reg_clk
  test_mode scan_en clk rst_n scan_in* scan_out* ev_ready ev_valid ev_data*}]
set pitch [expr {$south_pin_tracks * $track_pitch}]
set x [on_track [expr {$die_width / 2 - ([llength $south] - 1) * $pitch / 2}]]
set south_y [expr {$pin_length / 2}]
foreach port $south {
  place_pin -pin_name $port -layer $pin_layer -location [list $x $south_y] -pin_size [list $pin_width $pin_length]
  set x [expr {$x + $pitch}]
  incr placed
}
puts $report "south_pins [llength $south] [um [expr {$x - [llength $south] * $pitch}]] [um [expr {$x - $pitch}]]"

# Check that every port has a pin
set ports [llength [$block getBTerms]]
puts "floorplan: $placed of $ports ports placed"
if {$placed != $ports} { error "floorplan: $ports ports, $placed placed" }
close $report
report_design_area

save_checkpoint $::env(STAGE_OUT)
