# Pixel partition power grid

source flow/common/stage.tcl
source flow/spc_pixel/settings.tcl
open_checkpoint $::env(STAGE_IN)

# Join every supply pin to its net
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
global_connect
set_voltage_domain -power VPWR -ground VGND

# Draw met1 rails and met4 straps, which are the partition's supply pins
define_pdn_grid -name core -pins $strap_layer
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers [list met1 $strap_layer]
pdngen

# Check both nets
check_power_grid -net VPWR
check_power_grid -net VGND

save_checkpoint $::env(STAGE_OUT)
