# Synthesis and equivalence of the late change

# Synthesis of the patched partition, with the frozen partition's script and settings
$(ECO_PIXEL)/sums/synth.sum: $(ECO_SRC)/patched.txt FORCE
	@mkdir -p $(@D)
	sha256sum $(ECO_PIXEL_RTL) $(ECO_PIXEL_SDCS) tools/synth.tcl tools/tools.mk | cmp -s - $@ || \
	  sha256sum $(ECO_PIXEL_RTL) $(ECO_PIXEL_SDCS) tools/synth.tcl tools/tools.mk > $@

$(ECO_NETLIST): $(ECO_PIXEL)/sums/synth.sum
	@mkdir -p $(ECO_PIXEL)/logs
	set -o pipefail; env SYNTH_TOP=spc_pixel SYNTH_OUT=$(ECO_PIXEL)/synth SYNTH_THREADS=$(THREADS) SYNTH_LIB=$(KIT_SLOW_LIB) \
	  SYNTH_TECH_LEF=$(KIT_TECH_LEF) SYNTH_CELL_LEF=$(KIT_CELL_LEF) SYNTH_DONT_USE='$(KIT_SYNTH_DONT_USE)' \
	  SYNTH_FILES='$(ECO_PIXEL_RTL)' SYNTH_SDC=$(ECO_PIXEL_SDC) SYNTH_SDC_DIR='$(SYNTH_SDC_DIR)' \
	  SYNTH_CLOCK_GATE_PIN=$(KIT_CLOCK_GATE_OUTPUT) $(SYNTH) 2>&1 | tee $(ECO_PIXEL)/logs/synth.log
	@if grep -E '$(SYNTH_UNMATCHED)' $(ECO_PIXEL)/logs/synth.log; then echo "synthesis: a constraint failed or matched nothing"; exit 1; fi

# Equivalence of the ECO's final netlist with the patched RTL, as for the frozen partition:
# gatesyn writes the reference, eqcheck runs a functional job and a test mode job in the real folder.
ECO_EQUIV = $(ECO_PIXEL)/equiv
ECO_EQUIV_SECONDS ?= 3600

$(ECO_EQUIV)/in/ref.v: $(ECO_PIXEL)/sums/synth.sum
	@mkdir -p $(@D)
	$(EQUIV_REF) --top spc_pixel --lib $(KIT_SLOW_LIB) --remove-port scan_out --findings $(ECO_EQUIV)/in/ref.findings -o $@ $(ECO_PIXEL_RTL)

$(ECO_EQUIV)/in/net.v: $(ECO_PIXEL)/2_fill.odb flow/common/equiv_netlist.tcl
	@mkdir -p $(@D)
	env KIT_TAP_CELL=$(KIT_TAP_CELL) STAGE_IN=$< EQUIV_NETLIST=$@ EQUIV_REMOVE_PORTS='scan_out*' $(PNR) flow/common/equiv_netlist.tcl

$(ECO_EQUIV)/func.yaml $(ECO_EQUIV)/test.yaml: $(ECO_EQUIV)/in/ref.v $(ECO_EQUIV)/in/net.v tools/tools.mk tools/eco_tools.mk
	$(file >$(ECO_EQUIV)/func.yaml,$(call EQUIV_JOB,func,spc_pixel,in/ref.v,in/net.v,$(KIT_SLOW_LIB),clk,scan_en: 0$(comma) test_mode: 0,rst_n: 0,$(realpath $(ECO_PIXEL))/synth/stages,$(ECO_EQUIV_SECONDS)))
	$(file >$(ECO_EQUIV)/test.yaml,$(call EQUIV_JOB,test,spc_pixel,in/ref.v,in/net.v,$(KIT_SLOW_LIB),clk,scan_en: 0,rst_n: 0,$(realpath $(ECO_PIXEL))/synth/stages,$(ECO_EQUIV_SECONDS),control_rule: off))
	@echo "equivalence: wrote the functional and test mode jobs of the ECO"

eco-equiv: $(ECO_EQUIV)/func.yaml $(ECO_EQUIV)/test.yaml
	cd $(realpath $(ECO_EQUIV)) && $(EQUIV) --config func.yaml && $(EQUIV) --config test.yaml
	@echo "equivalence: the ECO's final netlist equals the patched RTL"
