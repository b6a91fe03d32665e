# Synthesis of one level

set design $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# Read the slow libraries, cells first since the first gives the units, then the layers
foreach library $::env(SYNTH_LIB) {
  read_liberty $library
}
read_lef -tech $::env(SYNTH_TECH_LEF)
foreach library $::env(SYNTH_CELL_LEF) {
  read_lef -library $library
}
set_dont_use $::env(SYNTH_DONT_USE)

# Read the sources
read_slang -top $design {*}$::env(SYNTH_FILES)

# Keep every register of the source under its own name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
link_design $design

# Read the constraints, which may source the sign-off helper and the product's constraints
set sdc_dirs {}
foreach dir $::env(SYNTH_SDC_DIR) {
  lappend sdc_dirs -read_dir $dir
}
read_sdc {*}$sdc_dirs $::env(SYNTH_SDC)

# Keep the instantiated clock gates, the always-enabled ones included
set gates [get_cells -of_objects [get_pins -hierarchical */$::env(SYNTH_CLOCK_GATE_PIN)]]
puts "synth: [llength $gates] clock gates kept"
if {[llength $gates]} { set_dont_touch $gates }

# Build and report
synthesize -stages $out/stages
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_design_area > $out/area.txt
report_checks -path_count 10 > $out/paths.txt
report_wns > $out/wns.txt
report_tns > $out/tns.txt
write_netlist $out/$design.v
