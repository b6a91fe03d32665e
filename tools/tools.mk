# Tool command lines

# Pin a run to the cores that CPUS names, so that runs repeat exactly
PIN = $(if $(CPUS),taskset -c $(CPUS))

# Synthesis, by the script tools/synth.tcl, which reads SYNTH_* from the environment
SYNTH_TOOL := gatesyn
SYNTH = $(PIN) $(SYNTH_TOOL) tools/synth.tcl
# Folders that an SDC may read: the sign-off helper's, and the project's constraints for a speed grade's SDC
SYNTH_SDC_DIR := /opt/signoff $(CURDIR)/constraints

# Place and route, one Tcl script per stage in OpenROAD's commands
PNR_TOOL := laypnr
PNR = $(PIN) $(PNR_TOOL) -exit

# Simulation
SIM_TOOL := poppy
SIM = $(PIN) $(SIM_TOOL) sim

# Equivalence: the reference is written by the synthesis tool from the RTL
EQUIV_TOOL := eqcheck
EQUIV = $(PIN) $(EQUIV_TOOL)
EQUIV_REF = $(PIN) $(SYNTH_TOOL) ref

# Log lines of a constraint that failed, matched nothing or left ports untimed
SYNTH_UNMATCHED := \[SDC-00[0-9]\]
PNR_UNMATCHED := \[WARNING STA-[0-9]+\] .*(not found|does nothing)

# Equivalence job, run in its own folder with the inputs in in/:
# $(call EQUIV_JOB,job,top,reference,netlist,liberty,clocks,held inputs,reset,hints,seconds,further key)
define EQUIV_JOB
input_paths:
  - ['$(3)', '$(3).boxes']
  - ['$(4)', '$(3).boxes']
verilog_design1_top: '$(2)'
verilog_design2_top: '$(2)'
liberty_files: ['$(5)']
mode: replace
golden_x: free
coarse_cells: true
clock: [$(6)]
constants: {$(7)}
reset: {$(8)}
reset_cycles: 4
hints: ['$(9)']
report_json: '$(1).json'
log_file: '$(1).log'
budget_wall_s: $(10)
threads: $(THREADS)
$(11)
endef
