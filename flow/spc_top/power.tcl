# Top level power grid

source flow/common/stage.tcl
source flow/spc_top/views.tcl
source flow/spc_top/settings.tcl
open_top_checkpoint $::env(STAGE_IN) ss
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set die [$block getDieArea]
set report [open $::env(FLOW_REPORTS)/power.rpt w]

# Join the supply pins
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -power VPWR -ground VGND

# Find the SRAM ring sides
proc met4_bars {inst pin} {
  set bars {}
  foreach shape [[$inst findITerm $pin] getGeometries] {
    lassign $shape layer box
    if {[$layer getName] ne "met4" || [$box dx] < [$box dy]} continue
    lappend bars [list [microns [$box yMin]] [microns [$box yMax]]]
  }
  return $bars
}
set srams [insts_of $sram_cell]
set bars {}
foreach {pin net} {vccd1 VPWR vssd1 VGND} {
  foreach bar [met4_bars [lindex $srams 0] $pin] { lappend bars [list {*}$bar $net] }
}
set bars [lsort -real -index 0 $bars]
foreach inst $srams {
  set own {}
  foreach {pin net} {vccd1 VPWR vssd1 VGND} {
    foreach bar [met4_bars $inst $pin] { lappend own [list {*}$bar $net] }
  }
  if {[lsort -real -index 0 $own] ne $bars} { error "power: [$inst getName] has its ring sides at [lsort -real -index 0 $own], not at $bars" }
}
if {[lmap bar $bars { lindex $bar 2 }] ne {VGND VPWR VPWR VGND}} { error "power: SRAM ring sides $bars, not VGND VPWR VPWR VGND from south to north" }
foreach bar $bars { puts $report "sram_bar_um $bar" }

# Align a met5 strap with each ring side, widened away from its neighbour
set met5_spacing [microns [[$tech findLayer met5] getSpacing]]
lassign [lindex $bars 0] low high
set sram_straps [list [list [expr {$high - $sram_strap_width}] $high VGND]]
lassign [lindex $bars 1] low high
lappend sram_straps [list $low [expr {$low + $sram_strap_width}] VPWR]
lassign [lindex $bars 2] low high
lappend sram_straps [list [expr {$high - $sram_strap_width}] $high VPWR]
lassign [lindex $bars 3] low high
lappend sram_straps [list $low [expr {$low + $sram_strap_width}] VGND]
foreach {south north} {0 1 2 3} {
  set gap [expr {[lindex $sram_straps $north 0] - [lindex $sram_straps $south 1]}]
  puts $report "sram_strap_gap_um [format %.3f $gap]"
  if {$gap < $met5_spacing} { error "power: gap of $gap um between SRAM straps, under the met5 spacing of $met5_spacing" }
}

# Define the core grid
define_pdn_grid -name core -starts_with POWER
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins

# Place met4 pairs, one centred in each partition channel
set pixels [insts_of $pixel_cell]
set strap4_pitch [met4_strap_pitch $strap4_pitch_target]
set pixel_pitch [microns [expr {[lindex [[lindex $pixels 1] getLocation] 0] - [lindex [[lindex $pixels 0] getLocation] 0]}]]
if {abs($pixel_pitch / $strap4_pitch - round($pixel_pitch / $strap4_pitch)) > 1e-6} {
  error "power: partition pitch $pixel_pitch um is no multiple of the met4 strap pitch $strap4_pitch um"
}
set channel_centre [microns [expr {([[[lindex $pixels 0] getBBox] xMax] + [[[lindex $pixels 1] getBBox] xMin]) / 2}]]
set pair_width [expr {2 * $strap4_width + $strap4_spacing}]
set strap4_offset [expr {fmod($channel_centre - $pair_width / 2 - [microns [$core xMin]], $strap4_pitch)}]
add_pdn_stripe -grid core -layer met4 -width $strap4_width -spacing $strap4_spacing \
  -pitch $strap4_pitch -offset $strap4_offset -starts_with POWER
puts $report "met4_straps_um width $strap4_width spacing $strap4_spacing pitch [format %.3f $strap4_pitch] offset [format %.3f $strap4_offset]"

# Lay one set of met5 straps from its south edge. The grid generator counts
# the offset to the strap's centre.
proc met5_straps {first widths spacing nets} {
  global block report
  set width [lindex $widths 0]
  set offset [expr {$first + $width / 2 - [microns [[$block getCoreArea] yMin]]}]
  set starts_with [expr {[lindex $nets 0] eq "VPWR" ? "POWER" : "GROUND"}]
  add_pdn_stripe -grid core -layer met5 -width $width -spacing $spacing -pitch [expr {4 * ($width + $spacing)}] \
    -offset $offset -number_of_straps 1 -starts_with $starts_with -nets $nets -extend_to_boundary
  set low $first
  foreach width $widths net $nets {
    puts $report "met5_strap_um [um $low] [um [expr {$low + $width}]] $net"
    set low [expr {$low + $width + $spacing}]
  }
}

# Place the SRAM straps and the south strap
lassign $sram_straps lower_ground lower_power upper_power upper_ground
met5_straps [lindex $lower_ground 0] [list $sram_strap_width $sram_strap_width] \
  [expr {[lindex $lower_power 0] - [lindex $lower_ground 1]}] {VGND VPWR}
met5_straps [lindex $upper_power 0] [list $sram_strap_width $sram_strap_width] \
  [expr {[lindex $upper_ground 0] - [lindex $upper_power 1]}] {VPWR VGND}
set south_top [expr {[lindex $lower_ground 0] - $met5_spacing}]
set south_centre [expr {([microns [$core yMin]] + $south_top) / 2}]
met5_straps [expr {$south_centre - $south_strap_width / 2}] [list $south_strap_width] $south_strap_width VPWR

# Place the regular met5 pairs
set pixel_top [microns [[[lindex $pixels 0] getBBox] yMax]]
set regular_spacing [expr {$strap5_pitch / 2 - $strap5_width}]
set regular_low [expr {[lindex $upper_ground 1] + $regular_spacing / 2}]
set regular_count [expr {int(($pixel_top - $regular_low - $strap5_pitch / 2 - $strap5_width) / $strap5_pitch) + 1}]
add_pdn_stripe -grid core -layer met5 -width $strap5_width -spacing $regular_spacing -pitch $strap5_pitch \
  -offset [expr {$regular_low + $strap5_width / 2 - [microns [$core yMin]]}] -number_of_straps $regular_count \
  -starts_with POWER -extend_to_boundary
puts $report "met5_regular_um width $strap5_width pitch $strap5_pitch first [um $regular_low] pairs $regular_count"

# Place the north band pair
set band [expr {[microns [$core yMax]] - $pixel_top}]
set band_spacing [expr {$band / 2 - $band_strap_width}]
met5_straps [expr {$pixel_top + $band / 4 - $band_strap_width / 2}] [list $band_strap_width $band_strap_width] $band_spacing {VPWR VGND}

add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join the macros to met5
define_pdn_grid -name pixel -macro -cells [list $pixel_cell] -grid_over_boundary
add_pdn_connect -grid pixel -layers {met4 met5}
define_pdn_grid -name sram -macro -cells [list $sram_cell] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen -dont_add_pins

# Pin both ends of every met5 strap
set feeds {}
foreach net_name {VPWR VGND} {
  set net [$block findNet $net_name]
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [expr {$net_name eq "VPWR" ? "POWER" : "GROUND"}]
  $bterm setSpecial
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "met5"} continue
      if {[$sbox xMin] > [$die xMin] || [$sbox xMax] < [$die xMax]} continue
      set width [$sbox dy]
      foreach {left right} [list [$die xMin] [expr {[$die xMin] + $width}] [expr {[$die xMax] - $width}] [$die xMax]] {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$sbox getTechLayer] $left [$sbox yMin] $right [$sbox yMax]
        $bpin setPlacementStatus FIRM
        set y [format %.3f [microns [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]]
        lappend feeds [list $net_name [format %.3f [microns [expr {($left + $right) / 2}]]] $y]
      }
    }
  }
}
foreach feed [lsort -index 2 -real $feeds] { puts $report "feed_um $feed" }

# Check the grid and the SRAM vias
check_power_grid -net VPWR -floorplanning
check_power_grid -net VGND -floorplanning
foreach inst $srams {
  foreach bar $bars {
    lassign $bar low high net_name
    set box [$inst getBBox]
    set vias 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] || [$sbox yMin] < [dbu $low] || [$sbox yMax] > [dbu $high]} continue
        if {[$sbox xMin] < [$box xMin] || [$sbox xMax] > [$box xMax]} continue
        incr vias
      }
    }
    puts $report "sram_vias [$inst getName] $net_name [format %.2f $low] $vias"
    if {$vias == 0} { error "power: [$inst getName] ring side at $low um has no via to met5" }
  }
}
close $report

save_checkpoint $::env(STAGE_OUT)
write_def [file dirname $::env(STAGE_OUT)]/2_power.def
