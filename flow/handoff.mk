# Hand-off views

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff-work
HANDOFF_ALL_LEVELS := spc_pixel spc_pixel_eco spc_top spc_top_metal
HANDOFF_LEVELS ?= $(HANDOFF_ALL_LEVELS)
HANDOFF_MODES := func capture shift
HANDOFF_ECO := $(BUILD)/eco/spc_pixel

.PHONY: handoff handoff-check-pin-order

# Copy one finished file: $(call handoff_copy,level,source,prerequisites)
define handoff_copy
$(HANDOFF)/$(1)/$(notdir $(2)): $(3)
	@mkdir -p $$(@D)
	@test -s $(2) || { echo "handoff: $(1) needs $(2), which is missing or empty"; exit 1; }
	cp $(2) $$@.partial
	mv $$@.partial $$@
endef

# Write a mode's constraints with the project's files that it sources written in. A speed grade
# names its own folder, whose SDC of a mode stands in for the product's.
HANDOFF_SDC_FOLDER ?= constraints
FLATTEN_SDC = python3 flow/common/flatten_sdc.py
.SECONDEXPANSION:

# $(call handoff_sdc,level,design)
define handoff_sdc
$(HANDOFF)/$(1)/$(2)_%.sdc: $$$$(firstword $$$$(wildcard $(HANDOFF_SDC_FOLDER)/$(2)_$$$$*.sdc) constraints/$(2)_$$$$*.sdc) \
  constraints/$(2)_ports.sdc flow/common/flatten_sdc.py
	@mkdir -p $$(@D)
	$(FLATTEN_SDC) $$< > $$@.partial
	@if grep -q '^source constraints/' $$@.partial; then echo "handoff: $$@ still sources a project file"; exit 1; fi
	mv $$@.partial $$@
endef

# Read the pin order from a final DEF: $(call handoff_pins,level,design,def,prerequisites)
define handoff_pins
$(HANDOFF)/$(1)/$(2)_pins.csv: $(4) flow/common/pin_order.py
	@mkdir -p $$(@D)
	python3 flow/common/pin_order.py --def $(3) --out $$@.partial
	mv $$@.partial $$@
endef

# Partition port budgets, from the sign-off configuration's port groups at the functional period
define HANDOFF_BUDGETS_PY
import csv, fnmatch, sys, tomllib
config, limits, pins, level = sys.argv[1:5]
groups = tomllib.load(open(config, "rb"))["timing"]["port"]
clocks = tomllib.load(open(limits, "rb"))["timing"]["clock"]
period = next(clock["period_ns"] for clock in clocks if "func" in clock.get("modes", ["func"]))
ports = sorted({row["pin"] for row in csv.DictReader(open(pins)) if row["use"] == "SIGNAL"})

def delays(group, side):
    if side + "_ns" in group:
        return group[side + "_ns"]
    if side + "_pct" in group:
        return [round(share / 100 * period, 3) for share in group[side + "_pct"]]
    return None

print(f"# {level} port budgets at clk {period} ns, from the mean clock arrival at the partition's registers")
print("# ports pins input_min_ns input_max_ns output_min_ns output_max_ns")
left = set(ports)
written = 0
for group in groups:
    inputs, outputs = delays(group, "input"), delays(group, "output")
    if inputs is None and outputs is None:
        continue
    matched = {port for port in left if any(fnmatch.fnmatch(port.split("[")[0], name) for name in group["name"])}
    left -= matched
    print(",".join(group["name"]), len(matched), *(inputs or ["-", "-"]), *(outputs or ["-", "-"]))
    written += len(matched) > 0
print("# without a budget:", " ".join(sorted(left)) or "none")
if not written:
    sys.exit(f"budgets: no port of {pins} matches a port group of {config}")
endef

# Partition, from its final layout and routed views
PIXEL_HANDOFF_NEEDS := $(PIXEL_FINAL)/extract.done $(PIXEL_FINAL)/spc_pixel.gds \
  $(foreach corner,$(KIT_CORNERS),$(PIXEL_VIEWS)/routed/spc_pixel_$(corner).lib)
PIXEL_HANDOFF_SOURCES := $(addprefix $(PIXEL_FINAL)/,spc_pixel.gds spc_pixel.v spc_pixel_power.v \
  $(foreach corner,$(KIT_CORNERS),spc_pixel_$(corner).spef)) \
  $(addprefix $(PIXEL_VIEWS)/routed/,spc_pixel.lef $(foreach corner,$(KIT_CORNERS),spc_pixel_$(corner).lib))

$(foreach source,$(PIXEL_HANDOFF_SOURCES),$(eval $(call handoff_copy,spc_pixel,$(source),$(PIXEL_HANDOFF_NEEDS))))
$(eval $(call handoff_sdc,spc_pixel,spc_pixel))
$(eval $(call handoff_pins,spc_pixel,spc_pixel,$(PIXEL_FINAL)/spc_pixel.def,$(PIXEL_FINAL)/extract.done))

# Late change on the partition, built by its own targets into the frozen partition's file names
ECO_HANDOFF_NEEDS := eco-pixel eco-pixel-views
ECO_HANDOFF_SOURCES := $(addprefix $(HANDOFF_ECO)/final/,spc_pixel.gds spc_pixel.v spc_pixel_power.v \
  $(foreach corner,$(KIT_CORNERS),spc_pixel_$(corner).spef)) \
  $(addprefix $(HANDOFF_ECO)/views/,spc_pixel.lef $(foreach corner,$(KIT_CORNERS),spc_pixel_$(corner).lib))

$(foreach source,$(ECO_HANDOFF_SOURCES),$(eval $(call handoff_copy,spc_pixel_eco,$(source),$(ECO_HANDOFF_NEEDS))))
$(eval $(call handoff_sdc,spc_pixel_eco,spc_pixel))
$(eval $(call handoff_pins,spc_pixel_eco,spc_pixel,$(HANDOFF_ECO)/final/spc_pixel.def,$(ECO_HANDOFF_NEEDS)))

# Budgets of both partition levels, which share their ports and constraints
HANDOFF_PIXEL_SIGNOFF ?= signoff/spc_pixel.toml
HANDOFF_PIXEL_LIMITS ?= signoff/spc_pixel.limits.toml

$(HANDOFF)/%/spc_pixel_budgets.txt: $(HANDOFF)/%/spc_pixel_pins.csv $(HANDOFF_PIXEL_SIGNOFF) $(HANDOFF_PIXEL_LIMITS)
	@mkdir -p $(HANDOFF_WORK)
	$(file >$(HANDOFF_WORK)/budgets.py,$(HANDOFF_BUDGETS_PY))
	python3 $(HANDOFF_WORK)/budgets.py $(HANDOFF_PIXEL_SIGNOFF) $(HANDOFF_PIXEL_LIMITS) $< $* > $@.partial
	mv $@.partial $@

# Top, from its final layout
TOP_HANDOFF_NEEDS := $(TOP)/10_final.odb $(TOP_GDS)
TOP_HANDOFF_SOURCES := $(addprefix $(TOP_FINAL)/,spc_top.gds spc_top.v spc_top_power.v \
  spc_top_ss_100C_1v60.spef spc_top_ff_n40C_1v95.spef)

$(foreach source,$(TOP_HANDOFF_SOURCES),$(eval $(call handoff_copy,spc_top,$(source),$(TOP_HANDOFF_NEEDS))))
$(eval $(call handoff_sdc,spc_top,spc_top))
$(eval $(call handoff_pins,spc_top,spc_top,$(TOP_FINAL)/spc_top.def,$(TOP_HANDOFF_NEEDS)))

# Top timing views, one corner a session, with the macros' views of that corner. The SRAM has a typical view
# only, which stands in at every corner as in the top's own flow. The flow extracts no typical corner, so
# that session extracts its own.
HANDOFF_TOP_WORK := $(HANDOFF_WORK)/spc_top
HANDOFF_TOP_LIBS_ss_100C_1v60 := $(KIT_SLOW_LIB) $(TOP_SRAM_LIB) $(PIXEL_VIEWS)/spc_pixel_ss_100C_1v60.lib
HANDOFF_TOP_LIBS_tt_025C_1v80 := $(call KIT_LIB,tt_025C_1v80) $(TOP_SRAM_LIB) $(PIXEL_VIEWS)/spc_pixel_tt_025C_1v80.lib
HANDOFF_TOP_LIBS_ff_n40C_1v95 := $(KIT_FAST_LIB) $(TOP_SRAM_LIB_FF) $(PIXEL_VIEWS)/spc_pixel_ff_n40C_1v95.lib
HANDOFF_TOP_SPEF_ss_100C_1v60 := $(TOP_FINAL)/spc_top_ss_100C_1v60.spef
HANDOFF_TOP_SPEF_tt_025C_1v80 := $(HANDOFF_TOP_WORK)/spc_top_tt_025C_1v80.spef
HANDOFF_TOP_SPEF_ff_n40C_1v95 := $(TOP_FINAL)/spc_top_ff_n40C_1v95.spef

$(HANDOFF_TOP_WORK)/spc_top_views.sdc: $(TOP_SDC) $(TOP_SDCS) flow/common/flatten_sdc.py
	@mkdir -p $(@D)
	$(FLATTEN_SDC) --drop set_driving_cell $< > $@

$(HANDOFF_TOP_WORK)/spc_top_%.lib: $(TOP_HANDOFF_NEEDS) $(HANDOFF_TOP_WORK)/spc_top_views.sdc flow/common/views.tcl \
  $(foreach corner,$(KIT_CORNERS),$(HANDOFF_TOP_LIBS_$(corner)))
	@mkdir -p $(@D) $(HANDOFF_WORK)/logs
	set -o pipefail; env THREADS=$(THREADS) KIT_RC=$(KIT_RC) FLOW_CLOCK_TREE=1 STAGE_IN=$(TOP)/10_final.odb \
	  VIEW_LIB='$(HANDOFF_TOP_LIBS_$*)' VIEW_CORNER=$* VIEW_SDC=$(HANDOFF_TOP_WORK)/spc_top_views.sdc \
	  VIEW_PARASITICS=$(HANDOFF_TOP_SPEF_$*) $(if $(filter tt_%,$*),VIEW_EXTRACT=$(call KIT_RCX,nom)) \
	  VIEW_OUT=$(@D)/spc_top_$* $(if $(filter ss_%,$*),VIEW_LEF=$(@D)/spc_top.lef) \
	  $(PNR) flow/common/views.tcl 2>&1 | tee $(HANDOFF_WORK)/logs/spc_top_views_$*.log
	@test -s $@ || { echo "handoff: the session wrote no $@"; exit 1; }

# The abstract comes from the slow session and the typical parasitics from the typical one
$(foreach corner,$(KIT_CORNERS),$(eval $(call handoff_copy,spc_top,$(HANDOFF_TOP_WORK)/spc_top_$(corner).lib,$(HANDOFF_TOP_WORK)/spc_top_$(corner).lib)))
$(eval $(call handoff_copy,spc_top,$(HANDOFF_TOP_WORK)/spc_top.lef,$(HANDOFF_TOP_WORK)/spc_top_ss_100C_1v60.lib))
$(eval $(call handoff_copy,spc_top,$(HANDOFF_TOP_WORK)/spc_top_tt_025C_1v80.spef,$(HANDOFF_TOP_WORK)/spc_top_tt_025C_1v80.lib))

# Top with the metal-only change, from its own final stage, with the top's constraints
METAL_HANDOFF_NEEDS := $(METAL)/2_final.odb $(METAL_FINAL)/spc_top.gds
METAL_HANDOFF_SOURCES := $(addprefix $(METAL_FINAL)/,spc_top.gds spc_top.v spc_top_power.v \
  $(foreach corner,$(KIT_CORNERS),spc_top_$(corner).spef))

$(foreach source,$(METAL_HANDOFF_SOURCES),$(eval $(call handoff_copy,spc_top_metal,$(source),$(METAL_HANDOFF_NEEDS))))
$(eval $(call handoff_sdc,spc_top_metal,spc_top))
$(eval $(call handoff_pins,spc_top_metal,spc_top,$(METAL_FINAL)/spc_top.def,$(METAL_HANDOFF_NEEDS)))

# Files of each level
HANDOFF_FILES_spc_pixel := $(addprefix $(HANDOFF)/spc_pixel/,$(notdir $(PIXEL_HANDOFF_SOURCES)) \
  $(foreach mode,$(HANDOFF_MODES),spc_pixel_$(mode).sdc) spc_pixel_pins.csv spc_pixel_budgets.txt)
HANDOFF_FILES_spc_pixel_eco := $(addprefix $(HANDOFF)/spc_pixel_eco/,$(notdir $(ECO_HANDOFF_SOURCES)) \
  $(foreach mode,$(HANDOFF_MODES),spc_pixel_$(mode).sdc) spc_pixel_pins.csv spc_pixel_budgets.txt)
HANDOFF_FILES_spc_top := $(addprefix $(HANDOFF)/spc_top/,$(notdir $(TOP_HANDOFF_SOURCES)) spc_top.lef \
  spc_top_tt_025C_1v80.spef $(foreach corner,$(KIT_CORNERS),spc_top_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),spc_top_$(mode).sdc) spc_top_pins.csv)
HANDOFF_FILES_spc_top_metal := $(addprefix $(HANDOFF)/spc_top_metal/,$(notdir $(METAL_HANDOFF_SOURCES)) \
  $(foreach mode,$(HANDOFF_MODES),spc_top_$(mode).sdc) spc_top_pins.csv)

# Check that the pin order fails on a DEF without pins
handoff-check-pin-order: flow/common/pin_order.py
	@mkdir -p $(HANDOFF_WORK)
	printf 'VERSION 5.8 ;\nDESIGN no_pins ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 10000 10000 ) ;\nEND DESIGN\n' > $(HANDOFF_WORK)/no_pins.def
	@if python3 flow/common/pin_order.py --def $(HANDOFF_WORK)/no_pins.def --out $(HANDOFF_WORK)/no_pins.csv > $(HANDOFF_WORK)/no_pins.log; \
	then cat $(HANDOFF_WORK)/no_pins.log; echo "handoff: the pin order passed a DEF without pins"; exit 1; fi; \
	cat $(HANDOFF_WORK)/no_pins.log; \
	if grep -q "FAIL .*no PINS section" $(HANDOFF_WORK)/no_pins.log; then echo "handoff: the DEF without pins fails as it must"; \
	else echo "handoff: the DEF without pins failed for another reason"; exit 1; fi

# Build the levels, then list every file with its size and sum
handoff: handoff-check-pin-order $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_FILES_$(level)))
	@for level in $(HANDOFF_LEVELS); do \
	  case " $(HANDOFF_ALL_LEVELS) " in *" $$level "*) ;; *) echo "handoff: unknown level $$level"; exit 1;; esac; \
	done
	@for level in $(filter-out $(HANDOFF_LEVELS),$(HANDOFF_ALL_LEVELS)); do \
	  echo "handoff: $$level left out by HANDOFF_LEVELS"; rm -rf $(HANDOFF)/$$level; \
	done
	@{ echo "commit $$(git rev-parse HEAD)$$(test -z "$$(git status --porcelain --untracked-files=no)" || echo ' (working tree with changes)')"; \
	  echo "levels $(HANDOFF_LEVELS)"; \
	  echo "left out $(or $(filter-out $(HANDOFF_LEVELS),$(HANDOFF_ALL_LEVELS)),none)"; \
	  echo "bytes sha256 file"; \
	  cd $(HANDOFF) && find . -type f ! -name MANIFEST.txt ! -name '*.partial' | sed 's|^\./||' | sort | \
	    while read -r file; do echo "$$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1) $$file"; done; \
	} > $(HANDOFF)/MANIFEST.txt.partial
	@mv $(HANDOFF)/MANIFEST.txt.partial $(HANDOFF)/MANIFEST.txt
	@echo "handoff: $$(($$(wc -l < $(HANDOFF)/MANIFEST.txt) - 4)) files of $(HANDOFF_LEVELS) listed in $(HANDOFF)/MANIFEST.txt"
