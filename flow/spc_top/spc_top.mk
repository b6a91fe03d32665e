# Top level flow

include flow/common/kit.mk

TOP := $(BUILD)/spc_top
TOP_RTL ?= $(wildcard rtl/spc_pkg.sv rtl/common/*.sv rtl/top/*.sv)
TOP_SDC ?= constraints/spc_top_flow.sdc
TOP_SDCS ?= $(sort $(wildcard constraints/spc_top*.sdc))
TOP_NETLIST ?= $(TOP)/synth/spc_top.v
TOP_CHAINS := $(TOP)/scan_chains.txt
TOP_PLACED_DEF := $(TOP)/spc_top_placed.def
TOP_PLACED_NETLIST := $(TOP)/spc_top_placed.v
TOP_FINAL := $(TOP)/final
TOP_FLOW_FILES := flow/common/stage.tcl flow/common/scan.tcl flow/spc_top/views.tcl flow/spc_top/settings.tcl \
  flow/spc_top/boundary.tcl $(TOP_SDCS) tools/tools.mk $(TOP_GRADE_SETTINGS)

# Macro views
TOP_SRAM := sky130_sram_1kbyte_1rw1r_32x256_8
TOP_SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
PIXEL_VIEWS ?= $(BUILD)/spc_pixel/views
TOP_PIXEL_LEF ?= $(PIXEL_VIEWS)/spc_pixel.lef
TOP_PIXEL_LIB_SS ?= $(PIXEL_VIEWS)/spc_pixel_ss_100C_1v60.lib
TOP_PIXEL_LIB_FF ?= $(PIXEL_VIEWS)/spc_pixel_ff_n40C_1v95.lib
TOP_VIEWS := $(TOP)/views
TOP_RCX := $(PDK_ROOT)/sky130A/libs.tech/openlane
TOP_SRAM_LIB := $(TOP_VIEWS)/$(TOP_SRAM).lib
TOP_SRAM_LIB_FF := $(TOP_VIEWS)/$(TOP_SRAM)_ff.lib
TOP_SRAM_LEF := $(TOP_VIEWS)/$(TOP_SRAM).lef
TOP_PIXEL_RUN_LEF := $(TOP_VIEWS)/spc_pixel.lef
TOP_LIBS_SS = $(KIT_SLOW_LIB) $(TOP_SRAM_LIB) $(wildcard $(TOP_PIXEL_LIB_SS))
TOP_LIBS_FF = $(KIT_FAST_LIB) $(TOP_SRAM_LIB_FF) $(wildcard $(TOP_PIXEL_LIB_FF))

# Rewrite a sum only when its content changes, so that stages redo for new content alone
top_sum = @mkdir -p $(@D); sha256sum $(1) | cmp -s - $@ || sha256sum $(1) > $@

# The top's layout repeats exactly at this thread count, whatever THREADS gives the rest
TOP_THREADS ?= 8
TOP_ENV = env THREADS=$(TOP_THREADS) KIT_TECH_LEF=$(KIT_TECH_LEF) KIT_CELL_LEF=$(KIT_CELL_LEF) KIT_RC=$(KIT_RC) \
  KIT_TRACKS=$(KIT_PLATFORM)/make_tracks.tcl KIT_SITE=$(KIT_SITE) KIT_TAP_CELL=$(KIT_TAP_CELL) \
  KIT_DONT_USE='$(KIT_DONT_USE)' TOP_SRAM_LEF=$(TOP_SRAM_LEF) TOP_PIXEL_LEF=$(TOP_PIXEL_RUN_LEF) \
  TOP_LIBS_SS='$(TOP_LIBS_SS)' TOP_LIBS_FF='$(TOP_LIBS_FF)' FLOW_SDC=$(TOP_SDC) FLOW_REPORTS=$(TOP)/reports \
  FLOW_NETLIST=$(TOP_NETLIST) FLOW_CHAINS=$(TOP_CHAINS) FLOW_PLACED_DEF=$(TOP_PLACED_DEF) \
  FLOW_PLACED_NETLIST=$(TOP_PLACED_NETLIST) KIT_RCX_MAX=$(TOP_RCX)/rules.openrcx.sky130A.max.calibre \
  KIT_RCX_MIN=$(TOP_RCX)/rules.openrcx.sky130A.min.calibre KIT_RCX_NOM=$(TOP_RCX)/rules.openrcx.sky130A.nom.calibre \
  FLOW_FINAL=$(TOP_FINAL) $(if $(TOP_GRADE_SETTINGS),TOP_GRADE_SETTINGS=$(TOP_GRADE_SETTINGS))

.PHONY: top-views top-synth top-place top-early top-clean FORCE
FORCE:

# Run-time copies of the macro views
# The SRAM Liberty's 0.04 ns slew limit on address and mask pins is met by no cell: the SDC limits them instead.
# Input pins without antenna values get a gate area, so that the router protects the gates behind them.
$(TOP_SRAM_LIB): $(TOP_SRAM_DIR)/lib/$(TOP_SRAM)_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@
	@if grep -q 'max_transition *: *0\.04' $@; then echo "views: slew limit left in $@"; exit 1; fi

# The SRAM has a typical view only, which serves the fast corner too under a library name of its own
$(TOP_SRAM_LIB_FF): $(TOP_SRAM_LIB)
	sed 's/^library *(\([^)]*\))/library (\1_fast_corner)/' $< > $@
	@grep -q '^library (.*_fast_corner)' $@ || { echo "views: no library name in $@"; exit 1; }

define top_antenna_lef
	@mkdir -p $(@D)
	sed -e 's/^VERSION 5\.[0-6] ;/VERSION 5.7 ;/' -e '/^NAMESCASESENSITIVE/d' $(1) \
	  | awk -v area=0.06 -f flow/spc_top/lef_antenna.awk > $(2)
endef

$(TOP_SRAM_LEF): $(TOP_SRAM_DIR)/lef/$(TOP_SRAM).lef
	$(call top_antenna_lef,$<,$@)

$(TOP_PIXEL_RUN_LEF): $(TOP_PIXEL_LEF)
	$(call top_antenna_lef,$<,$@)

TOP_VIEW_FILES := $(TOP_SRAM_LIB) $(TOP_SRAM_LIB_FF) $(TOP_SRAM_LEF) $(TOP_PIXEL_RUN_LEF)
top-views: $(TOP_VIEW_FILES)

# Synthesis against the macros' views
$(TOP)/sums/synth.sum: $(TOP_VIEW_FILES) FORCE
	$(call top_sum,$(TOP_RTL) $(TOP_SDCS) tools/synth.tcl tools/tools.mk $(TOP_SRAM_LIB) $(TOP_PIXEL_LIB_SS))

$(TOP)/synth/spc_top.v: $(TOP)/sums/synth.sum
	@mkdir -p $(TOP)/logs
	set -o pipefail; env SYNTH_TOP=spc_top SYNTH_OUT=$(TOP)/synth SYNTH_THREADS=$(TOP_THREADS) \
	  SYNTH_LIB='$(KIT_SLOW_LIB) $(TOP_SRAM_LIB) $(TOP_PIXEL_LIB_SS)' \
	  SYNTH_TECH_LEF=$(KIT_TECH_LEF) SYNTH_CELL_LEF=$(KIT_CELL_LEF) SYNTH_DONT_USE='$(KIT_SYNTH_DONT_USE)' \
	  SYNTH_FILES='$(TOP_RTL)' SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR='$(SYNTH_SDC_DIR)' \
	  SYNTH_CLOCK_GATE_PIN=$(KIT_CLOCK_GATE_OUTPUT) \
	  $(SYNTH) 2>&1 | tee $(TOP)/logs/synth.log
	@if grep -E '$(SYNTH_UNMATCHED)' $(TOP)/logs/synth.log; then echo "synthesis: a constraint failed or matched nothing"; exit 1; fi

top-synth: $(TOP)/synth/spc_top.v
	@cat $(TOP)/synth/area.txt

# Layout stages, each from the checkpoint of the one before: $(call top_stage,number,name,input)
define top_stage
$(TOP)/sums/$(2).sum: $(3) $(TOP_VIEW_FILES) FORCE
	$$(call top_sum,$(3) flow/spc_top/$(2).tcl $(TOP_FLOW_FILES) $(TOP_VIEW_FILES) $(TOP_LIBS_SS) $(TOP_LIBS_FF))

$(TOP)/$(1)_$(2).odb: $(TOP)/sums/$(2).sum
	@mkdir -p $(TOP)/logs $(TOP)/reports
	set -o pipefail; $(TOP_ENV) STAGE_IN=$(3) STAGE_OUT=$$@.partial $(PNR) flow/spc_top/$(2).tcl 2>&1 | tee $(TOP)/logs/$(1)_$(2).log
	@if grep -E '$(PNR_UNMATCHED)' $(TOP)/logs/$(1)_$(2).log; then echo "$(2): a constraint matched nothing"; exit 1; fi
	mv $$@.partial $$@

top-$(subst _,-,$(2)): $(TOP)/$(1)_$(2).odb
.PHONY: top-$(subst _,-,$(2))
endef

$(eval $(call top_stage,1,floorplan,$(TOP_NETLIST)))
$(eval $(call top_stage,2,power,$(TOP)/1_floorplan.odb))
$(eval $(call top_stage,3,scan_swap,$(TOP)/2_power.odb))
$(eval $(call top_stage,4,global_place,$(TOP)/3_scan_swap.odb))
$(eval $(call top_stage,4_1,spares,$(TOP)/4_global_place.odb))
$(eval $(call top_stage,5,scan_stitch,$(TOP)/4_1_spares.odb))
$(eval $(call top_stage,6,detail_place,$(TOP)/5_scan_stitch.odb))
$(eval $(call top_stage,7,cts,$(TOP)/6_detail_place.odb))
$(eval $(call top_stage,8,route,$(TOP)/7_cts.odb))
# Antenna ECO on the routed database, from the open checker's list of nets
TOP_ECO_LIST := $(TOP)/reports/route_antennas_open.rpt
$(TOP_ECO_LIST): $(TOP)/8_route.odb flow/spc_top/antennas.tcl
	env KIT_TECH_LEF=$(KIT_TECH_LEF) KIT_CELL_LEF=$(KIT_CELL_LEF) TOP_SRAM_LEF=$(TOP_SRAM_LEF) \
	  TOP_PIXEL_LEF=$(TOP_PIXEL_RUN_LEF) CHECK_DEF=$(TOP)/8_route.def CHECK_REPORT=$@.partial CHECK_LIST_ONLY=1 \
	  $(PIN) openroad -no_splash -exit flow/spc_top/antennas.tcl
	mv $@.partial $@

$(TOP)/sums/eco.sum: $(TOP)/8_route.odb $(TOP_ECO_LIST) $(TOP_VIEW_FILES) FORCE
	$(call top_sum,$(TOP)/8_route.odb $(TOP_ECO_LIST) flow/spc_top/eco.tcl $(TOP_FLOW_FILES) $(TOP_VIEW_FILES) $(TOP_LIBS_SS) $(TOP_LIBS_FF))

$(TOP)/9_eco.odb: $(TOP)/sums/eco.sum
	@mkdir -p $(TOP)/logs $(TOP)/reports
	set -o pipefail; $(TOP_ENV) ECO_ANTENNA_REPORT=$(TOP_ECO_LIST) STAGE_IN=$(TOP)/8_route.odb STAGE_OUT=$@.partial \
	  $(PNR) flow/spc_top/eco.tcl 2>&1 | tee $(TOP)/logs/9_eco.log
	mv $@.partial $@

top-eco: $(TOP)/9_eco.odb
.PHONY: top-eco

$(eval $(call top_stage,10,final,$(TOP)/9_eco.odb))

top-place: top-detail-place

# Worst setup slack by path class on the placed top, at the slow corner
$(TOP)/reports/place_classes.rpt: $(TOP)/6_detail_place.odb flow/common/path_classes.tcl
	set -o pipefail; $(TOP_ENV) STAGE_IN=$< CLASS_LEVEL=spc_top CLASS_REPORT=$@.partial \
	  $(PNR) flow/common/path_classes.tcl 2>&1 | tee $(TOP)/logs/place_classes.log
	mv $@.partial $@

top-classes: $(TOP)/reports/place_classes.rpt
.PHONY: top-classes

# Antenna check of the final layout by the open router's checker, which also
# counts the gates inside the macros that the flow's own check passes over
TOP_ANTENNAS := $(TOP)/reports/final_antennas_open.rpt
$(TOP_ANTENNAS): $(TOP)/10_final.odb flow/spc_top/antennas.tcl
	env KIT_TECH_LEF=$(KIT_TECH_LEF) KIT_CELL_LEF=$(KIT_CELL_LEF) TOP_SRAM_LEF=$(TOP_SRAM_LEF) \
	  TOP_PIXEL_LEF=$(TOP_PIXEL_RUN_LEF) CHECK_DEF=$(TOP_FINAL)/spc_top.def CHECK_REPORT=$@.partial \
	  $(PIN) openroad -no_splash -exit flow/spc_top/antennas.tcl
	mv $@.partial $@

top-antennas: $(TOP_ANTENNAS)
.PHONY: top-antennas

# GDS merge
PYTHON_EXE ?= python3
PIXEL_GDS ?= $(BUILD)/spc_pixel/final/spc_pixel.gds
TOP_GDS := $(TOP_FINAL)/spc_top.gds
$(TOP_GDS): $(TOP)/10_final.odb flow/spc_top/gds.py $(PIXEL_GDS) $(TOP_VIEW_FILES)
	env KIT_LYT=$(KIT_PLATFORM)/sky130hd.lyt MERGE_DEF=$(TOP_FINAL)/spc_top.def MERGE_OUT=$(TOP_FINAL)/spc_top_partial.gds \
	  MERGE_LEFS='$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(TOP_SRAM_LEF) $(TOP_PIXEL_RUN_LEF)' \
	  MERGE_GDS='$(KIT_PLATFORM)/gds/sky130_fd_sc_hd.gds $(TOP_SRAM_DIR)/gds/$(TOP_SRAM).gds $(PIXEL_GDS)' \
	  MERGE_PIN_CELLS=spc_pixel $(PYTHON_EXE) flow/spc_top/gds.py
	mv $(TOP_FINAL)/spc_top_partial.gds $@

top-gds: $(TOP_GDS)

# Layout picture
TOP_PICTURE := $(TOP_FINAL)/spc_top.png
$(TOP_PICTURE): $(TOP)/10_final.odb flow/spc_top/picture.tcl
	env QT_QPA_PLATFORM=offscreen KIT_TECH_LEF=$(KIT_TECH_LEF) KIT_CELL_LEF=$(KIT_CELL_LEF) TOP_SRAM_LEF=$(TOP_SRAM_LEF) \
	  TOP_PIXEL_LEF=$(TOP_PIXEL_RUN_LEF) PICTURE_DEF=$(TOP_FINAL)/spc_top.def PICTURE_OUT=$(abspath $@) PICTURE_WIDTH=1600 \
	  $(PIN) openroad -no_splash -exit flow/spc_top/picture.tcl
	@test -s $@ || { echo "picture: $@ was not written"; exit 1; }

top-picture: $(TOP_PICTURE)
.PHONY: top-gds top-picture

# Small picture for the README, from the same script
doc/images/spc_top.png: $(TOP)/10_final.odb flow/spc_top/picture.tcl
	@mkdir -p $(@D)
	env QT_QPA_PLATFORM=offscreen KIT_TECH_LEF=$(KIT_TECH_LEF) KIT_CELL_LEF=$(KIT_CELL_LEF) TOP_SRAM_LEF=$(TOP_SRAM_LEF) \
	  TOP_PIXEL_LEF=$(TOP_PIXEL_RUN_LEF) PICTURE_DEF=$(TOP_FINAL)/spc_top.def PICTURE_OUT=$(abspath $@) PICTURE_WIDTH=800 \
	  $(PIN) openroad -no_splash -exit flow/spc_top/picture.tcl
	@test -s $@ || { echo "picture: $@ was not written"; exit 1; }

readme-picture: doc/images/spc_top.png
.PHONY: readme-picture

# Early sign-off on the placed DEF
TOP_SIGNOFF ?= signoff/spc_top.toml
top-early: $(TOP)/6_detail_place.odb
	$(PIN) signoff run $(TOP_SIGNOFF) --early $(TOP_PLACED_DEF) -j $(THREADS)

top-clean:
	rm -rf $(TOP)/sums $(TOP)/synth $(TOP)/views $(TOP)/*.odb $(TOP)/*.def $(TOP)/logs $(TOP)/reports $(TOP_FINAL)
