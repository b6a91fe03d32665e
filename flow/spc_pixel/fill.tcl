# Pixel partition fill and final layout

source flow/common/stage.tcl
source flow/spc_pixel/settings.tcl
open_checkpoint $::env(STAGE_IN)

# Fill the empty sites and join the new cells to the supplies
filler_placement $fill_cells
global_connect
check_placement -verbose
report_design_area

# Write the layout before extraction, which drops the router's patches
save_checkpoint $::env(STAGE_OUT)
file mkdir $::env(FLOW_FINAL_DIR)
write_def $::env(FLOW_FINAL_DEF)
write_verilog $::env(FLOW_FINAL_NETLIST)
write_verilog -include_pwr_gnd -remove_cells $fill_cells $::env(FLOW_FINAL_POWER_NETLIST)
