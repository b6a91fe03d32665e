# Pixel partition floorplan

source flow/common/stage.tcl
source flow/spc_pixel/settings.tcl
open_netlist $::env(FLOW_NETLIST) spc_pixel

# Fit whole rows and sites inside the margin
set block [ord::get_db_block]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(KIT_SITE)]
  if {$site ne "NULL"} break
}
set unit [$block getDbUnitsPerMicron]
set site_width [expr {double([$site getWidth]) / $unit}]
set row_height [expr {double([$site getHeight]) / $unit}]
set core_x [expr {round($core_margin / $site_width) * $site_width}]
set core_y [expr {round($core_margin / $row_height) * $row_height}]
set sites [expr {int(($die_width - 2 * $core_x) / $site_width + 1e-6)}]
set rows [expr {int(($die_height - 2 * $core_y) / $row_height + 1e-6)}]
set core_top [expr {$core_y + $rows * $row_height}]
set core_right [expr {$core_x + $sites * $site_width}]
initialize_floorplan -site $::env(KIT_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y $core_right $core_top]
source $::env(KIT_TRACKS)
puts "floorplan: die $die_width x $die_height um, $rows rows of $sites sites"

# Place well taps
tapcell -distance $tap_distance -tapcell_master $::env(KIT_TAP_CELL)

# Keep global placement off the rows along both pin edges, so that the pin wires keep their tracks.
# The blockages are soft because the port buffers and taps belong there.
foreach {low high} [list $core_y [expr {$core_y + $edge_keepout_depth}] [expr {$core_top - $edge_keepout_depth}] $core_top] {
  set keepout [odb::dbBlockage_create $block \
    [expr {round($core_x * $unit)}] [expr {round($low * $unit)}] \
    [expr {round($core_right * $unit)}] [expr {round($high * $unit)}]]
  $keepout setSoft
}

# Record the outline
set report [open $::env(FLOW_REPORTS)/floorplan.rpt w]
puts $report "die_um $die_width $die_height"
puts $report "core_um $core_x $core_y $core_right $core_top"
puts $report "rows $rows"
puts $report "sites $sites"
close $report
report_design_area

save_checkpoint $::env(STAGE_OUT)
