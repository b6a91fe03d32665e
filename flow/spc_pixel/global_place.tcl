# Pixel partition global placement

source flow/common/stage.tcl
source flow/spc_pixel/settings.tcl
open_checkpoint $::env(STAGE_IN)

# Buffer the ports, then spread the cells for timing
buffer_ports
global_placement -timing_driven -density $place_density

# Report the estimate
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

save_checkpoint $::env(STAGE_OUT)
