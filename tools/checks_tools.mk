# Simulator command lines for the project's own checks

# The checks in scripts/ fill in each {name}, so that they never name the simulator or its options

# Compile and run a bench from a file list, in four states from an unknown start
CHECK_SIM = $(PIN) $(SIM_TOOL) sim --threads $(CHECK_THREADS) -f {files} --top {top} --seed {seed} {plusargs}

# Add the kit's cell models, used in place.
# A unit clock-to-output delay in the flop models keeps zero-delay clock buffers from racing the data.
CHECK_CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
CHECK_SIM_CELLS = -DFUNCTIONAL -DUNIT_DELAY=\#1 -nospecify -v $(CHECK_CELL_MODELS)/primitives.v -v $(CHECK_CELL_MODELS)/sky130_fd_sc_hd.v

# Write the activity of {scope} as SAIF from {start_ps} to the end of the run.
# The start is in ticks of the benches' 1 ps precision.
CHECK_SIM_ACTIVITY = --activity {activity} --activity-scope {scope} --activity-from {start_ps}

# Pass the command lines to a check
CHECK_SIM_ENV = CHECK_SIM='$(CHECK_SIM)' CHECK_SIM_CELLS='$(CHECK_SIM_CELLS)' CHECK_SIM_ACTIVITY='$(CHECK_SIM_ACTIVITY)'
