# Pixel partition detailed routing

source flow/common/stage.tcl
source flow/spc_pixel/settings.tcl
open_checkpoint $::env(STAGE_IN)
set reports $::env(FLOW_REPORTS)

# Route on the tracks within met1 to met4
set_routing_layers -signal $routing_layers -clock $clock_layers
lassign [split $routing_layers -] bottom top
detailed_route -output_drc $reports/route_drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top -verbose 1

# Check antennas and the routes
check_antennas -report_file $reports/antenna_route.rpt
report_design_area

save_checkpoint $::env(STAGE_OUT)
