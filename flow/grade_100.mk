# 100 MHz speed grade

# The grade builds both levels from the sources of the metal-only change, which hold the late
# change's column-inhibit words and STATUS.STALL, with its own RTL patch on top, at a 10 ns core
# clock. Its flows are the product's, run by a second make in a build folder of its own.
GRADE := $(BUILD)/grade_100
GRADE_SRC := $(GRADE)/src
GRADE_RTL_PATCH := grade_100/rtl.patch
GRADE_PIXEL_SDCS := $(sort $(wildcard constraints/spc_pixel*.sdc constraints/grade_100/spc_pixel*.sdc))
GRADE_TOP_SDCS := $(sort $(wildcard constraints/spc_top*.sdc constraints/grade_100/spc_top*.sdc))
GRADE_TOP_RTL = $(GRADE_SRC)/rtl/spc_pkg.sv $(sort $(wildcard $(GRADE_SRC)/rtl/common/*.sv)) $(sort $(wildcard $(GRADE_SRC)/rtl/top/*.sv))
GRADE_PIXEL_SETTINGS := flow/spc_pixel/settings_100.tcl
GRADE_TOP_SETTINGS := $(wildcard flow/spc_top/settings_100.tcl)

GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE) GRADE_INSIDE=1 \
  PIXEL_DESIGN=designs/spc_pixel_100.json PIXEL_SDC=constraints/grade_100/spc_pixel_flow.sdc \
  PIXEL_SDCS='$(GRADE_PIXEL_SDCS)' PIXEL_GRADE_SETTINGS=$(GRADE_PIXEL_SETTINGS) \
  TOP_RTL='$(GRADE_TOP_RTL)' TOP_SDC=constraints/grade_100/spc_top_flow.sdc TOP_SDCS='$(GRADE_TOP_SDCS)' \
  $(if $(GRADE_TOP_SETTINGS),TOP_GRADE_SETTINGS=$(GRADE_TOP_SETTINGS))

.PHONY: grade-src grade-pixel-place grade-pixel grade-top-place grade-top grade-make signoff-pixel-100 signoff-top-100

# Copy the metal-only change's sources, then apply the grade's own RTL changes
$(GRADE_SRC)/patched.txt: $(METAL_SRC)/patched.txt $(GRADE_RTL_PATCH)
	rm -rf $(GRADE_SRC)
	mkdir -p $(GRADE_SRC)
	cp -r $(METAL_SRC)/rtl $(METAL_SRC)/tb $(GRADE_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(GRADE_SRC) < $(GRADE_RTL_PATCH)
	@if find $(GRADE_SRC) -name '*.rej' | grep -q .; then echo "grade: the patch left rejects"; exit 1; fi
	echo "grade: sources of the metal-only change with the grade's RTL patch" > $@

grade-src: $(GRADE_SRC)/patched.txt

# Any target of the product's flows, run for the grade: make grade-make GRADE_TARGET=pixel-cts
grade-make: grade-src
	$(GRADE_MAKE) $(GRADE_TARGET)

grade-pixel-place: grade-src
	$(GRADE_MAKE) pixel-place

grade-pixel: grade-src
	$(GRADE_MAKE) pixel-route pixel-views pixel-picture

grade-top-place: grade-pixel
	$(GRADE_MAKE) top-place

grade-top: grade-pixel
	$(GRADE_MAKE) top-gds top-antennas top-picture

# Sign-off of both levels
signoff-pixel-100: grade-pixel
	$(SIGNOFF) run signoff/spc_pixel_100.toml -j $(THREADS) $(SIGNOFF_ARGS)

signoff-top-100: grade-top
	$(SIGNOFF) run signoff/spc_top_100.toml -j $(THREADS) $(SIGNOFF_ARGS)

# Hand-off views of the grade, in a folder of their own inside the product's hand-off
.PHONY: grade-handoff
grade-handoff: grade-top
	$(GRADE_MAKE) HANDOFF=$(BUILD)/handoff/grade_100 HANDOFF_WORK=$(BUILD)/handoff-work/grade_100 \
	  HANDOFF_LEVELS='spc_pixel spc_top' HANDOFF_SDC_FOLDER=constraints/grade_100 \
	  HANDOFF_PIXEL_SIGNOFF=signoff/spc_pixel_100.toml HANDOFF_PIXEL_LIMITS=signoff/spc_pixel_100.limits.toml handoff

# The product's hand-off takes the grade's too, but not the grade's own make, which writes it
ifndef GRADE_INSIDE
handoff: grade-handoff
endif
