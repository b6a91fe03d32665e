# Timing view and abstract of a hardened block, one corner a session

read_db $::env(STAGE_IN)
foreach lib $::env(VIEW_LIB) { read_liberty $lib }

# Behind a clock tree the clock is propagated and port delays count from the mean arrival
if {[info exists ::env(FLOW_CLOCK_TREE)]} { set ::clock_tree_built 1 }
read_sdc $::env(VIEW_SDC)
if {[info exists ::env(FLOW_CLOCK_TREE)]} { set_propagated_clock [all_clocks] }
source $::env(KIT_RC)

# Time with the layout's own wires
if {$::env(VIEW_PARASITICS) eq "placement"} {
  estimate_parasitics -placement
} else {
  # Extract a corner that the flow left out, then read it back like the others
  if {[info exists ::env(VIEW_EXTRACT)]} {
    extract_parasitics -ext_model_file $::env(VIEW_EXTRACT)
    write_spef $::env(VIEW_PARASITICS)
  }
  read_spef $::env(VIEW_PARASITICS)
}

set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$::env(VIEW_CORNER) -cell_name $design $::env(VIEW_OUT).lib
if {[info exists ::env(VIEW_LEF)]} { write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF) }
