# Top level final views

source flow/common/stage.tcl
source flow/spc_top/views.tcl
source flow/spc_top/settings.tcl
open_top_checkpoint $::env(STAGE_IN) {ss ff}
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set reports $::env(FLOW_REPORTS)
set out $::env(FLOW_FINAL)
file mkdir $out

# Check the routed layout
check_placement -verbose
check_antennas -report_file $reports/final_antennas.rpt
check_power_grid -net VPWR
check_power_grid -net VGND

# Extract every corner, of which flat timing alone reads the typical one
set spefs [dict create ss $out/spc_top_ss_100C_1v60.spef ff $out/spc_top_ff_n40C_1v95.spef \
  tt $out/spc_top_tt_025C_1v80.spef]
foreach {corner rules} [list ss $::env(KIT_RCX_MAX) ff $::env(KIT_RCX_MIN) tt $::env(KIT_RCX_NOM)] {
  define_process_corner -ext_model_index 0 $rules
  extract_parasitics -ext_model_file $rules
  write_spef [dict get $spefs $corner]
}
foreach corner {ss ff} {
  read_spef -corner $corner [dict get $spefs $corner]
}

# Read the constraints again, so that the port budgets count from the extracted tree
read_sdc $::env(FLOW_SDC)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns
report_design_area
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 3 -scene ss > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 3 -scene ff > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
foreach scene {ss ff} {
  report_clock_latency -clock clk -scene $scene > $reports/final_latency_$scene.rpt
}

# Report the known risks
set pixels [get_cells -filter "ref_name == $pixel_cell" *]
set srams [get_cells -filter "ref_name == $sram_cell" *]
set risks [open $reports/final_risks.rpt w]
foreach {title options} [list \
  "SRAM reads" [list -from [get_pins -of_objects $srams -filter "direction == output"]] \
  "mask bits" [list -to [get_pins -of_objects $pixels -filter "lib_pin_name =~ mask_bits*"]] \
  "into partitions" [list -to [get_pins -of_objects $pixels]] \
  "out of partitions" [list -from [get_pins -of_objects $pixels]]] {
  foreach {scene delay} {ss max ff min} {
    with_output_to_variable text { report_checks {*}$options -path_delay $delay -scene $scene -format end -group_path_count 3 }
    puts $risks "== $title, $delay at $scene\n$text"
  }
}
close $risks

save_checkpoint $::env(STAGE_OUT)
write_def $out/spc_top.def
write_verilog $out/spc_top.v
write_verilog -include_pwr_gnd $out/spc_top_power.v
