# Stage checkpoints

# Read the slow corner, and the fast one for hold where the flow names it
proc read_corners {} {
  if {[info exists ::env(KIT_FAST_LIB)]} {
    define_corners slow fast
    read_liberty -corner slow $::env(KIT_SLOW_LIB)
    read_liberty -corner fast $::env(KIT_FAST_LIB)
  } else {
    read_liberty $::env(KIT_SLOW_LIB)
  }
}

# Read the constraints, with port delays from the mean arrival at the registers once a tree is built
proc read_constraints {} {
  if {[info exists ::env(FLOW_CLOCK_TREE)]} {
    set ::clock_tree_built 1
  }
  read_sdc $::env(FLOW_SDC)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::env(KIT_RC)
  set_dont_use $::env(KIT_DONT_USE)
}

# Use the thread count that make gives
proc set_threads {} {
  if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }
}

# Open a synthesized netlist with the kit and the constraints
proc open_netlist {netlist top} {
  set_threads
  read_lef $::env(KIT_TECH_LEF)
  read_lef $::env(KIT_CELL_LEF)
  read_corners
  read_verilog $netlist
  link_design $top
  read_constraints
}

# Open the checkpoint of the stage before
proc open_checkpoint {odb} {
  set_threads
  read_db $odb
  read_corners
  read_constraints
}

# Save this stage's checkpoint
proc save_checkpoint {odb} {
  file mkdir [file dirname $odb]
  write_db $odb
  puts "stage: wrote $odb"
}
