# Pixel partition parasitics and routed timing

source flow/common/stage.tcl
source flow/common/clock_report.tcl
source flow/spc_pixel/settings.tcl
open_checkpoint $::env(STAGE_IN)
set reports $::env(FLOW_REPORTS)

# Extract each corner with its own rules: max RC at ss, nominal at tt, min RC at ff
foreach {corner rules} $::env(FLOW_EXTRACTION) {
  extract_parasitics -ext_model_file $rules
  write_spef $::env(FLOW_FINAL_DIR)/spc_pixel_$corner.spef
}

# Time the slow and fast corners on their own parasitics
read_spef -corner slow $::env(FLOW_FINAL_DIR)/spc_pixel_[lindex $::env(FLOW_EXTRACTION) 0].spef
read_spef -corner fast $::env(FLOW_FINAL_DIR)/spc_pixel_[lindex $::env(FLOW_EXTRACTION) end-1].spef
report_clock_skew -digits 3
report_port_registers $reports/final_port_registers.rpt $port_register_spread
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 > $reports/final_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
