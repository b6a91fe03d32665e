# Metal-only change at the top: STATUS.STALL from spares on the routed top

METAL := $(BUILD)/metal
METAL_SRC := $(METAL)/src
METAL_RTL_PATCH := eco/metal/rtl.patch
METAL_BENCH_PATCH := eco/metal/testbench.patch

.PHONY: metal-src metal-sim

# Copy the late change's patched sources, then apply the metal-only change's patches
$(METAL_SRC)/patched.txt: $(ECO_SRC)/patched.txt $(METAL_RTL_PATCH) $(wildcard $(METAL_BENCH_PATCH))
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(METAL_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(METAL_SRC) < $(METAL_RTL_PATCH)
	@if [ -f $(METAL_BENCH_PATCH) ]; then \
	  patch -p1 --no-backup-if-mismatch -d $(METAL_SRC) < $(METAL_BENCH_PATCH) && echo "metal: testbench patch applied" > $@.partial; \
	else echo "metal: no testbench patch, the late change's testbench is copied" > $@.partial; fi
	@if find $(METAL_SRC) -name '*.rej' | grep -q .; then echo "metal: a patch left rejects"; exit 1; fi
	mv $@.partial $@
	@cat $@

metal-src: $(METAL_SRC)/patched.txt

# One bench run of the patched sources in Verilator: make metal-sim TEST=stall SEED=1
METAL_SIM := $(METAL)/sim
METAL_SIM_FILES = $(addprefix $(METAL_SRC)/,$(shell python3 -c 'import json; d = json.load(open("designs/spc_top_metal.json")); print(" ".join(f.split("build/metal/src/", 1)[1] for f in d["files"] + d["bench"]["files"]))')) \
  $(wildcard $(METAL_SRC)/tb/models/*.sv)

$(METAL_SIM)/Vspc_tb: $(METAL_SRC)/patched.txt designs/spc_top_metal.json
	@mkdir -p $(@D)
	@echo "metal: building the patched bench"
	@$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(@D)/obj -o ../Vspc_tb $(METAL_SIM_FILES) $(SIM_KIT_LIBS) \
	  > $(@D)/build.log 2>&1 || (grep -m20 '%Error' $(@D)/build.log; exit 1)

metal-sim: $(METAL_SIM)/Vspc_tb
	$(METAL_SIM)/Vspc_tb +test=$(TEST) +seed=$(SEED) +period_ns=12 | tail -n 20

# Routed top of the base layers, read only
METAL_FROZEN := $(BUILD)/spc_top
METAL_FROZEN_ODB := $(METAL_FROZEN)/10_final.odb
METAL_FROZEN_FILES := $(METAL_FROZEN_ODB) $(METAL_FROZEN)/final/spc_top.def $(METAL_FROZEN)/scan_chains.txt.clk
METAL_FINAL := $(METAL)/final

# The product's partitions are the late change's, so their views replace the frozen ones
METAL_ENV = $(TOP_ENV) FLOW_REPORTS=$(METAL)/reports FLOW_FINAL=$(METAL_FINAL) METAL_CHAINS=$(METAL)/scan_chains.txt \
  TOP_LIBS_SS='$(KIT_SLOW_LIB) $(TOP_SRAM_LIB) $(ECO_VIEWS)/spc_pixel_ss_100C_1v60.lib' \
  TOP_LIBS_FF='$(KIT_FAST_LIB) $(TOP_SRAM_LIB_FF) $(ECO_VIEWS)/spc_pixel_ff_n40C_1v95.lib'

.PHONY: metal-synth metal-top metal-final metal-clean

# Synthesis of the patched top against the macros' views, as the top's own
METAL_TOP_RTL = $(METAL_SRC)/rtl/spc_pkg.sv $(sort $(wildcard $(METAL_SRC)/rtl/common/*.sv)) $(sort $(wildcard $(METAL_SRC)/rtl/top/*.sv))

$(METAL)/synth/spc_top.v: $(METAL_SRC)/patched.txt $(TOP_VIEW_FILES) $(ECO_VIEWS)/spc_pixel_ss_100C_1v60.lib tools/synth.tcl tools/tools.mk
	@mkdir -p $(METAL)/logs
	set -o pipefail; env SYNTH_TOP=spc_top SYNTH_OUT=$(METAL)/synth SYNTH_THREADS=$(TOP_THREADS) \
	  SYNTH_LIB='$(KIT_SLOW_LIB) $(TOP_SRAM_LIB) $(ECO_VIEWS)/spc_pixel_ss_100C_1v60.lib' \
	  SYNTH_TECH_LEF=$(KIT_TECH_LEF) SYNTH_CELL_LEF=$(KIT_CELL_LEF) SYNTH_DONT_USE='$(KIT_SYNTH_DONT_USE)' \
	  SYNTH_FILES='$(METAL_TOP_RTL)' SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR='$(SYNTH_SDC_DIR)' \
	  SYNTH_CLOCK_GATE_PIN=$(KIT_CLOCK_GATE_OUTPUT) $(SYNTH) 2>&1 | tee $(METAL)/logs/synth.log
	@if grep -E '$(SYNTH_UNMATCHED)' $(METAL)/logs/synth.log; then echo "synthesis: a constraint failed or matched nothing"; exit 1; fi

metal-synth: $(METAL)/synth/spc_top.v
	@cat $(METAL)/synth/area.txt

# Frozen files that the change reads, followed by their content and never rebuilt from here
$(METAL)/sums/frozen.sum: FORCE
	@mkdir -p $(@D)
	@for file in $(METAL_FROZEN_FILES); do test -s $$file || { echo "metal: $$file is missing, build the routed top first"; exit 1; }; done
	@sha256sum $(METAL_FROZEN_FILES) | cmp -s - $@ || sha256sum $(METAL_FROZEN_FILES) > $@

# The change in metal on the routed top
$(METAL)/sums/metal.sum: $(METAL)/sums/frozen.sum FORCE
	@sha256sum $(METAL)/sums/frozen.sum flow/metal/metal.tcl $(TOP_FLOW_FILES) | cmp -s - $@ || \
	  sha256sum $(METAL)/sums/frozen.sum flow/metal/metal.tcl $(TOP_FLOW_FILES) > $@

$(METAL)/1_metal.odb: $(METAL)/sums/metal.sum $(ECO_VIEWS)/spc_pixel_ss_100C_1v60.lib $(ECO_VIEWS)/spc_pixel_ff_n40C_1v95.lib
	@mkdir -p $(METAL)/logs $(METAL)/reports
	set -o pipefail; $(METAL_ENV) STAGE_IN=$(METAL_FROZEN_ODB) STAGE_OUT=$@.partial $(PNR) flow/metal/metal.tcl 2>&1 | tee $(METAL)/logs/1_metal.log
	@if grep -E '$(PNR_UNMATCHED)' $(METAL)/logs/1_metal.log; then echo "metal: a constraint matched nothing"; exit 1; fi
	mv $@.partial $@

# Final files by the top's own last stage
$(METAL)/2_final.odb: $(METAL)/1_metal.odb flow/spc_top/final.tcl
	set -o pipefail; $(METAL_ENV) STAGE_IN=$< STAGE_OUT=$@.partial $(PNR) flow/spc_top/final.tcl 2>&1 | tee $(METAL)/logs/2_final.log
	mv $@.partial $@

metal-final: $(METAL)/2_final.odb

# GDS with the late change's partition, as the product takes it
$(METAL_FINAL)/spc_top.gds: $(METAL)/2_final.odb $(ECO_FINAL)/spc_pixel.gds $(ECO_TOP)/views/spc_pixel.lef flow/spc_top/gds.py
	set -o pipefail; env KIT_LYT=$(KIT_LYT) MERGE_DEF=$(METAL_FINAL)/spc_top.def MERGE_OUT=$(METAL_FINAL)/spc_top_partial.gds \
	  MERGE_LEFS='$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(TOP_SRAM_LEF) $(ECO_TOP)/views/spc_pixel.lef' \
	  MERGE_GDS='$(KIT_CELL_GDS) $(TOP_SRAM_DIR)/gds/$(TOP_SRAM).gds $(ECO_FINAL)/spc_pixel.gds' \
	  MERGE_PIN_CELLS=spc_pixel python3 flow/spc_top/gds.py 2>&1 | tee $(METAL)/logs/3_gds.log
	mv $(METAL_FINAL)/spc_top_partial.gds $@

metal-top: $(METAL_FINAL)/spc_top.gds $(METAL)/synth/spc_top.v
	@grep -h "^metal:" $(METAL)/logs/1_metal.log | tail -n 8

metal-clean:
	rm -rf $(METAL)
include tools/metal_tools.mk

# Sign-off groups of the change for CI, each in its own folder; its mutants run in make signoff
METAL_FUNCTION_GROUPS := lock design bench

.PHONY: metal-function
metal-function: metal-src
	@failed=0; \
	for group in $(METAL_FUNCTION_GROUPS); do \
	  echo "metal: spc_top_metal $$group"; \
	  $(SIGNOFF) run signoff/spc_top_metal.toml --only $$group -j $(THREADS) --out $(BUILD)/signoff/metal-$$group || failed=1; \
	done; \
	exit $$failed
