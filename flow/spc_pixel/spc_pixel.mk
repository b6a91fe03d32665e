# Pixel partition flow

include flow/common/kit.mk

PIXEL := $(BUILD)/spc_pixel
PIXEL_DESIGN ?= designs/spc_pixel.json
PIXEL_RTL ?= $(if $(wildcard $(PIXEL_DESIGN)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PIXEL_DESIGN)),$(wildcard rtl/spc_pkg.sv rtl/common/*.sv rtl/pixel/*.sv))
PIXEL_SDC ?= constraints/spc_pixel_flow.sdc
PIXEL_SDCS ?= $(sort $(wildcard constraints/spc_pixel*.sdc))
PIXEL_NETLIST := $(PIXEL)/synth/spc_pixel.v
PIXEL_CHAINS := $(PIXEL)/scan_chains.txt
PIXEL_PLACED_DEF := $(PIXEL)/spc_pixel_placed.def
PIXEL_PLACED_NETLIST := $(PIXEL)/spc_pixel_placed.v
PIXEL_FINAL := $(PIXEL)/final
PIXEL_FLOW_FILES := flow/common/stage.tcl flow/common/scan.tcl flow/common/clock_report.tcl flow/spc_pixel/settings.tcl $(PIXEL_SDCS) tools/tools.mk $(PIXEL_GRADE_SETTINGS)

comma := ,

# Rewrite a sum file only when the content behind it changes, so that make redoes a stage for new content alone
pixel_sum = @mkdir -p $(@D); sha256sum $(1) | cmp -s - $@ || sha256sum $(1) > $@

PIXEL_ENV = env THREADS=$(THREADS) KIT_TECH_LEF=$(KIT_TECH_LEF) KIT_CELL_LEF=$(KIT_CELL_LEF) KIT_SLOW_LIB=$(KIT_SLOW_LIB) KIT_FAST_LIB=$(KIT_FAST_LIB) \
  KIT_RC=$(KIT_RC) KIT_TRACKS=$(KIT_PLATFORM)/make_tracks.tcl KIT_SITE=$(KIT_SITE) KIT_TAP_CELL=$(KIT_TAP_CELL) \
  KIT_DONT_USE='$(KIT_DONT_USE)' FLOW_SDC=$(PIXEL_SDC) FLOW_REPORTS=$(PIXEL)/reports FLOW_NETLIST=$(PIXEL_NETLIST) \
  FLOW_CHAINS=$(PIXEL_CHAINS) FLOW_PLACED_DEF=$(PIXEL_PLACED_DEF) FLOW_PLACED_NETLIST=$(PIXEL_PLACED_NETLIST) \
  FLOW_FINAL_DIR=$(PIXEL_FINAL) FLOW_FINAL_DEF=$(PIXEL_FINAL)/spc_pixel.def FLOW_FINAL_NETLIST=$(PIXEL_FINAL)/spc_pixel.v \
  FLOW_FINAL_POWER_NETLIST=$(PIXEL_FINAL)/spc_pixel_power.v FLOW_EXTRACTION='$(KIT_EXTRACTION)' \
  $(if $(PIXEL_GRADE_SETTINGS),PIXEL_GRADE_SETTINGS=$(PIXEL_GRADE_SETTINGS))

.PHONY: pixel-synth pixel-place pixel-ci pixel-ci-reports pixel-equiv pixel-views pixel-views-placed pixel-check-floorplan pixel-check-floorplan-cases pixel-check-floorplan-routed pixel-clean FORCE
FORCE:

# Synthesis at the slow corner
$(PIXEL)/sums/synth.sum: FORCE
	$(call pixel_sum,$(PIXEL_RTL) $(PIXEL_SDCS) tools/synth.tcl tools/tools.mk)

$(PIXEL_NETLIST): $(PIXEL)/sums/synth.sum
	@mkdir -p $(PIXEL)/logs
	set -o pipefail; env SYNTH_TOP=spc_pixel SYNTH_OUT=$(PIXEL)/synth SYNTH_THREADS=$(THREADS) SYNTH_LIB=$(KIT_SLOW_LIB) \
	  SYNTH_TECH_LEF=$(KIT_TECH_LEF) SYNTH_CELL_LEF=$(KIT_CELL_LEF) SYNTH_DONT_USE='$(KIT_SYNTH_DONT_USE)' \
	  SYNTH_FILES='$(PIXEL_RTL)' SYNTH_SDC=$(PIXEL_SDC) SYNTH_SDC_DIR='$(SYNTH_SDC_DIR)' SYNTH_CLOCK_GATE_PIN=$(KIT_CLOCK_GATE_OUTPUT) \
	  $(SYNTH) 2>&1 | tee $(PIXEL)/logs/synth.log
	@if grep -E '$(SYNTH_UNMATCHED)' $(PIXEL)/logs/synth.log; then echo "synthesis: a constraint failed or matched nothing"; exit 1; fi

pixel-synth: $(PIXEL_NETLIST)
	@cat $(PIXEL)/synth/area.txt

# Layout stages, each from the checkpoint of the one before: $(call pixel_stage,number,name,input,settings)
define pixel_stage
$(PIXEL)/sums/$(2).sum: $(3) FORCE
	$$(call pixel_sum,$(3) flow/spc_pixel/$(2).tcl $(PIXEL_FLOW_FILES))

$(PIXEL)/$(1)_$(2).odb: $(PIXEL)/sums/$(2).sum
	@mkdir -p $(PIXEL)/logs $(PIXEL)/reports
	set -o pipefail; $(PIXEL_ENV) $(4) STAGE_IN=$(3) STAGE_OUT=$$@.partial $(PNR) flow/spc_pixel/$(2).tcl 2>&1 | tee $(PIXEL)/logs/$(1)_$(2).log
	mv $$@.partial $$@

pixel-$(subst _,-,$(2)): $(PIXEL)/$(1)_$(2).odb
.PHONY: pixel-$(subst _,-,$(2))
endef

$(eval $(call pixel_stage,1,floorplan,$(PIXEL_NETLIST)))
$(eval $(call pixel_stage,2,pins,$(PIXEL)/1_floorplan.odb))
$(eval $(call pixel_stage,3,power,$(PIXEL)/2_pins.odb))
$(eval $(call pixel_stage,4,scan_swap,$(PIXEL)/3_power.odb))
$(eval $(call pixel_stage,5,global_place,$(PIXEL)/4_scan_swap.odb))
$(eval $(call pixel_stage,6,spares,$(PIXEL)/5_global_place.odb))
$(eval $(call pixel_stage,7,scan_stitch,$(PIXEL)/6_spares.odb))
$(eval $(call pixel_stage,8,detail_place,$(PIXEL)/7_scan_stitch.odb))
$(eval $(call pixel_stage,9,cts,$(PIXEL)/8_detail_place.odb))
$(eval $(call pixel_stage,10,global_route,$(PIXEL)/9_cts.odb,FLOW_CLOCK_TREE=1))
$(eval $(call pixel_stage,11,detail_route,$(PIXEL)/10_global_route.odb,FLOW_CLOCK_TREE=1))
$(eval $(call pixel_stage,12,fill,$(PIXEL)/11_detail_route.odb,FLOW_CLOCK_TREE=1))

# Parasitics and routed timing, from the final layout
$(PIXEL)/sums/extract.sum: $(PIXEL)/12_fill.odb FORCE
	$(call pixel_sum,$(PIXEL)/12_fill.odb flow/spc_pixel/extract.tcl $(PIXEL_FLOW_FILES))

$(PIXEL_FINAL)/extract.done: $(PIXEL)/sums/extract.sum
	@mkdir -p $(PIXEL_FINAL)
	set -o pipefail; $(PIXEL_ENV) FLOW_CLOCK_TREE=1 STAGE_IN=$(PIXEL)/12_fill.odb $(PNR) flow/spc_pixel/extract.tcl 2>&1 | tee $(PIXEL)/logs/13_extract.log
	touch $@

pixel-extract: $(PIXEL_FINAL)/extract.done

# GDS from the final DEF and the cells' layouts, pin shapes copied to the drawing layers
$(PIXEL_FINAL)/spc_pixel.gds: $(PIXEL)/12_fill.odb flow/common/def2gds.py
	set -o pipefail; klayout -zz -r flow/common/def2gds.py -rd def_file=$(PIXEL_FINAL)/spc_pixel.def -rd lyt=$(KIT_LYT) \
	  -rd lef='$(KIT_TECH_LEF) $(KIT_CELL_LEF)' -rd gds=$(KIT_CELL_GDS) -rd out=$@.partial 2>&1 | tee $(PIXEL)/logs/14_gds.log
	mv $@.partial $@

pixel-gds: $(PIXEL_FINAL)/spc_pixel.gds

# Picture of the routed partition
$(PIXEL_FINAL)/spc_pixel.png: $(PIXEL_FINAL)/spc_pixel.gds flow/common/picture.py
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/common/picture.py -rd gds=$< -rd lyp=$(KIT_PLATFORM)/sky130hd.lyp -rd out=$@ -rd width=1600

pixel-picture: $(PIXEL_FINAL)/spc_pixel.png
pixel-route: pixel-extract pixel-gds
.PHONY: pixel-extract pixel-gds pixel-picture pixel-route

pixel-place: pixel-detail-place

# Worst setup slack by path class on the placed partition, at the slow corner
$(PIXEL)/reports/place_classes.rpt: $(PIXEL)/8_detail_place.odb flow/common/path_classes.tcl
	set -o pipefail; $(PIXEL_ENV) STAGE_IN=$< CLASS_LEVEL=spc_pixel CLASS_REPORT=$@.partial \
	  $(PNR) flow/common/path_classes.tcl 2>&1 | tee $(PIXEL)/logs/place_classes.log
	mv $@.partial $@

pixel-classes: $(PIXEL)/reports/place_classes.rpt
.PHONY: pixel-classes

# CI checks on the placed partition, in each constraint mode
PIXEL_CI_MODES ?= flow func capture shift
PIXEL_CI_SECTIONS := unconstrained_endpoints illegal_macros unconnected_supplies broken_grids
PIXEL_CI_SOURCE ?= $(PIXEL)/8_detail_place.odb
PIXEL_CI_SDC_DIR ?= constraints

$(PIXEL)/reports/ci_%.rpt: $(PIXEL_CI_SOURCE) flow/common/ci_report.tcl $(PIXEL_CI_SDC_DIR)/spc_pixel_%.sdc
	set -o pipefail; $(PIXEL_ENV) FLOW_SDC=$(PIXEL_CI_SDC_DIR)/spc_pixel_$*.sdc STAGE_IN=$< CI_REPORT=$@.partial \
	  $(PNR) flow/common/ci_report.tcl 2>&1 | tee $(PIXEL)/logs/ci_$*.log
	mv $@.partial $@

pixel-ci: pixel-ci-reports pixel-check-floorplan pixel-check-floorplan-cases

pixel-ci-reports: $(foreach mode,$(PIXEL_CI_MODES),$(PIXEL)/reports/ci_$(mode).rpt)
	@failed=0; \
	for mode in $(PIXEL_CI_MODES); do \
	  report=$(PIXEL)/reports/ci_$$mode.rpt; \
	  for section in $(PIXEL_CI_SECTIONS); do \
	    count=$$(awk -v name=$$section '$$1 == "section" && $$2 == name { print $$3 }' $$report); \
	    if [ -z "$$count" ]; then echo "ci: $$mode: section $$section missing"; failed=1; \
	    elif [ "$$count" != 0 ]; then echo "ci: $$mode: $$count $$section"; failed=1; fi; \
	  done; \
	  if grep -E '$(PNR_UNMATCHED)' $(PIXEL)/logs/ci_$$mode.log; then echo "ci: $$mode: a constraint matched nothing"; failed=1; fi; \
	done; \
	if [ $$failed = 0 ]; then echo "ci: spc_pixel placement checks passed in $(PIXEL_CI_MODES)"; fi; \
	exit $$failed

# Equivalence of the placed netlist, scan outputs taken off and scan_en held low, with the RTL.
# The checker refuses inputs reached through a link and inputs in its own folder, so it runs in the real folder.
PIXEL_EQUIV = $(PIXEL)/equiv
PIXEL_EQUIV_SECONDS ?= 3600

$(PIXEL_EQUIV)/in/ref.v: $(PIXEL)/sums/synth.sum
	@mkdir -p $(@D)
	$(EQUIV_REF) --top spc_pixel --lib $(KIT_SLOW_LIB) --remove-port scan_out --findings $(PIXEL_EQUIV)/in/ref.findings -o $@ $(PIXEL_RTL)

$(PIXEL_EQUIV)/in/net.v: $(PIXEL)/8_detail_place.odb flow/common/equiv_netlist.tcl
	@mkdir -p $(@D)
	$(PIXEL_ENV) STAGE_IN=$< EQUIV_NETLIST=$@ EQUIV_REMOVE_PORTS='scan_out*' $(PNR) flow/common/equiv_netlist.tcl

# The functional job holds test_mode low too: its reset bypass mux may glitch as test_mode switches,
# which the pulse rule refuses, so the test job compares that mux with the pulse rule off.
$(PIXEL_EQUIV)/func.yaml $(PIXEL_EQUIV)/test.yaml: $(PIXEL_EQUIV)/in/ref.v $(PIXEL_EQUIV)/in/net.v tools/tools.mk
	$(file >$(PIXEL_EQUIV)/func.yaml,$(call EQUIV_JOB,func,spc_pixel,in/ref.v,in/net.v,$(KIT_SLOW_LIB),clk,scan_en: 0$(comma) test_mode: 0,rst_n: 0,$(realpath $(PIXEL))/synth/stages,$(PIXEL_EQUIV_SECONDS)))
	$(file >$(PIXEL_EQUIV)/test.yaml,$(call EQUIV_JOB,test,spc_pixel,in/ref.v,in/net.v,$(KIT_SLOW_LIB),clk,scan_en: 0,rst_n: 0,$(realpath $(PIXEL))/synth/stages,$(PIXEL_EQUIV_SECONDS),control_rule: off))
	@echo "equivalence: wrote the functional and test mode jobs"

pixel-equiv: $(PIXEL_EQUIV)/func.yaml $(PIXEL_EQUIV)/test.yaml
	cd $(realpath $(PIXEL_EQUIV)) && $(EQUIV) --config func.yaml && $(EQUIV) --config test.yaml
	@echo "equivalence: spc_pixel placed netlist equals the RTL"

# Timing views and abstract for the top, each corner in a session of its own, from the implementation
# constraints without port drivers, since a driver on clk would count into every arc of the view.
# The placed views have an ideal clock and placement wires, the routed ones the tree and extracted wires.
PIXEL_VIEWS := $(PIXEL)/views

# A speed grade's SDC sources the product's, which is written in first so that its drivers go too.
$(PIXEL_VIEWS)/spc_pixel_views.sdc: $(PIXEL_SDC) constraints/spc_pixel_flow.sdc
	@mkdir -p $(@D)
	awk '$$1 == "source" && $$2 == "constraints/spc_pixel_flow.sdc" { while ((getline line < $$2) > 0) print line; close($$2); next } { print }' $< \
	  | sed '/^set_driving_cell/d' > $@

$(PIXEL_VIEWS)/placed/spc_pixel_%.lib: $(PIXEL)/8_detail_place.odb $(PIXEL_VIEWS)/spc_pixel_views.sdc flow/common/views.tcl
	@mkdir -p $(@D)
	set -o pipefail; $(PIXEL_ENV) STAGE_IN=$< VIEW_LIB=$(call KIT_LIB,$*) VIEW_CORNER=$* VIEW_SDC=$(PIXEL_VIEWS)/spc_pixel_views.sdc \
	  VIEW_PARASITICS=placement VIEW_OUT=$(@D)/spc_pixel_$* $(if $(filter ss_%,$*),VIEW_LEF=$(@D)/spc_pixel.lef) \
	  $(PNR) flow/common/views.tcl 2>&1 | tee $(PIXEL)/logs/views_placed_$*.log

$(PIXEL_VIEWS)/routed/spc_pixel_%.lib: $(PIXEL_FINAL)/extract.done $(PIXEL_VIEWS)/spc_pixel_views.sdc flow/common/views.tcl
	@mkdir -p $(@D)
	set -o pipefail; $(PIXEL_ENV) FLOW_CLOCK_TREE=1 STAGE_IN=$(PIXEL)/12_fill.odb VIEW_LIB=$(call KIT_LIB,$*) VIEW_CORNER=$* \
	  VIEW_SDC=$(PIXEL_VIEWS)/spc_pixel_views.sdc VIEW_PARASITICS=$(PIXEL_FINAL)/spc_pixel_$*.spef VIEW_OUT=$(@D)/spc_pixel_$* \
	  $(if $(filter ss_%,$*),VIEW_LEF=$(@D)/spc_pixel.lef) $(PNR) flow/common/views.tcl 2>&1 | tee $(PIXEL)/logs/views_routed_$*.log

# Hand one set to the top in views/
pixel_hand_views = cp $(PIXEL_VIEWS)/$(1)/spc_pixel* $(PIXEL_VIEWS)/ && echo "views from the $(1) partition" > $(PIXEL_VIEWS)/source.txt && ls -l $(PIXEL_VIEWS)

pixel-views-placed: $(foreach corner,$(KIT_CORNERS),$(PIXEL_VIEWS)/placed/spc_pixel_$(corner).lib)
	$(call pixel_hand_views,placed)

pixel-views: $(foreach corner,$(KIT_CORNERS),$(PIXEL_VIEWS)/routed/spc_pixel_$(corner).lib)
	$(call pixel_hand_views,routed)

# Floorplan and scan targets on the placed partition, and the bad cases, which must fail on an east pin
# and on a copy of the placed layout with one spare resized and one removed
PIXEL_CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --lef $(KIT_TECH_LEF) --lef $(KIT_CELL_LEF) --settings flow/spc_pixel/settings.tcl \
  $(if $(PIXEL_GRADE_SETTINGS),--settings $(PIXEL_GRADE_SETTINGS))
PIXEL_SPARES_CASE := $(PIXEL)/cases/floorplan_spares/spc_pixel_placed.def

pixel-check-floorplan: $(PIXEL)/8_detail_place.odb
	$(PIXEL_CHECK_FLOORPLAN) --def $(PIXEL_PLACED_DEF) --chains $(PIXEL_CHAINS) --stage placed

pixel-check-floorplan-cases: $(PIXEL)/8_detail_place.odb
	$(PIXEL_CHECK_FLOORPLAN) --def tests/cases/floorplan_pins.def --only pins
	@found=$$($(PIXEL_CHECK_FLOORPLAN) --def tests/cases/floorplan_pin_east.def --only pins); echo "$$found"; \
	if echo "$$found" | grep -q "FAIL pins: px_read lies on east"; \
	then echo "check_floorplan: the east pin case fails as it must"; else echo "check_floorplan: the east pin case was not caught"; exit 1; fi
	@mkdir -p $(dir $(PIXEL_SPARES_CASE))
	awk -f tests/cases/floorplan_spares/spoil_spares.awk $(PIXEL_PLACED_DEF) > $(PIXEL_SPARES_CASE)
	@found=$$($(PIXEL_CHECK_FLOORPLAN) --def $(PIXEL_SPARES_CASE) --only spares); echo "$$found"; \
	if echo "$$found" | grep -q "FAIL spares: spare_result_0_mux2_2 is missing" && \
	  echo "$$found" | grep -q "FAIL spares: spare_tdc_1_nand2_2 is a sky130_fd_sc_hd__nand2_1, planned sky130_fd_sc_hd__nand2_2"; \
	then echo "check_floorplan: the spoiled spares case fails as it must"; else echo "check_floorplan: the spoiled spares case was not caught"; exit 1; fi

pixel-check-floorplan-routed: $(PIXEL_FINAL)/extract.done
	$(PIXEL_CHECK_FLOORPLAN) --def $(PIXEL_FINAL)/spc_pixel.def --chains $(PIXEL_CHAINS) --stage routed

# Clean all but the views, which the top may be reading
pixel-clean:
	rm -rf $(PIXEL)/sums $(PIXEL)/synth $(PIXEL)/*.odb $(PIXEL)/*.def $(PIXEL)/*.v $(PIXEL_CHAINS) $(PIXEL)/cases \
	  $(PIXEL)/logs $(PIXEL)/reports $(PIXEL_FINAL) $(PIXEL_EQUIV)
