# Tidewater-SPC build

SHELL := /bin/bash
.DEFAULT_GOAL := help
BUILD ?= build
THREADS ?= 4

include tools/tools.mk
-include tools/sim.mk
-include tools/checks_tools.mk
-include scripts/checks.mk
-include scripts/flat.mk
-include scripts/clocks.mk
-include flow/spc_pixel/spc_pixel.mk
-include flow/spc_top/spc_top.mk
-include flow/eco/eco.mk
-include flow/metal/metal.mk
-include flow/grade_100.mk
-include flow/handoff.mk
-include scripts/eco_checks.mk
-include scripts/metal_checks.mk
-include scripts/grade_checks.mk
-include scripts/stall_clear.mk
-include scripts/config_window.mk

.PHONY: help
help:
	@echo "make ci        checks that CI runs"
	@echo "make signoff   every level from a clean checkout to GDS, then sign-off"
	@echo "make handoff   the hand-off views of every level in build/handoff"

# Sign-off groups that CI runs, each in its own output folder
SIGNOFF := signoff
# Extra arguments of the whole runs of make signoff, such as --record
SIGNOFF_ARGS ?=
SIGNOFF_CI_GROUPS := lock,design,bench,coverage,mutants

.PHONY: ci ci-pixel-function ci-top-function ci-pixel-early ci-top-early
ci-pixel-function:
	$(SIGNOFF) run signoff/spc_pixel.toml --only $(SIGNOFF_CI_GROUPS) -j $(THREADS) --out $(BUILD)/signoff/ci-spc_pixel

ci-top-function:
	$(SIGNOFF) run signoff/spc_top.toml --only $(SIGNOFF_CI_GROUPS) -j $(THREADS) --out $(BUILD)/signoff/ci-spc_top

ci-pixel-early: pixel-place
	$(SIGNOFF) run signoff/spc_pixel.toml --early $(BUILD)/spc_pixel/spc_pixel_placed.def -j $(THREADS) --out $(BUILD)/signoff/early-spc_pixel

ci-top-early: pixel-views-placed
	$(MAKE) --no-print-directory top-synth
	$(SIGNOFF) run signoff/spc_top.toml --early $(BUILD)/spc_top/synth/spc_top.v -j $(THREADS) --out $(BUILD)/signoff/early-spc_top

# The 100 MHz grade's lock and design groups, on the patched sources
ci-grade-function: grade-src
	$(SIGNOFF) run signoff/spc_pixel_100.toml --only lock,design -j $(THREADS) --out $(BUILD)/signoff/ci-spc_pixel_100
	$(SIGNOFF) run signoff/spc_top_100.toml --only lock,design -j $(THREADS) --out $(BUILD)/signoff/ci-spc_top_100

# Early sign-off of the grade: its placed partition, and its top's netlist against the placed partition's views
ci-grade-early: grade-src
	$(GRADE_MAKE) pixel-place pixel-views-placed top-synth
	$(SIGNOFF) run signoff/spc_pixel_100.toml --early $(GRADE)/spc_pixel/spc_pixel_placed.def -j $(THREADS) --out $(BUILD)/signoff/early-spc_pixel_100
	$(SIGNOFF) run signoff/spc_top_100.toml --early $(GRADE)/spc_top/synth/spc_top.v -j $(THREADS) --out $(BUILD)/signoff/early-spc_top_100
.PHONY: ci-grade-function ci-grade-early

# Every CI step runs, and the last line counts them
CI_STEPS := ci-pixel-function ci-top-function pixel-ci pixel-equiv ci-pixel-early ci-top-early \
  pixel-check-floorplan pixel-check-floorplan-cases eco-function metal-function ci-grade-function \
  ci-grade-early

ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  echo "ci: running $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	if [ -n "$$failures" ]; then echo "ci: failed steps:$$failures"; fi; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed = 0 ]

# Whole sign-off: both levels from the RTL to GDS, the sign-off command at each level, then the own checks
.PHONY: signoff signoff-pixel signoff-top signoff-pixel-eco signoff-top-eco signoff-top-metal
signoff-pixel:
	$(MAKE) --no-print-directory pixel-route pixel-views pixel-picture
	$(SIGNOFF) run signoff/spc_pixel.toml -j $(THREADS) $(SIGNOFF_ARGS)

signoff-top:
	$(MAKE) --no-print-directory top-gds top-antennas top-picture
	$(SIGNOFF) run signoff/spc_top.toml -j $(THREADS) $(SIGNOFF_ARGS)

# The late change on the frozen layouts, after the frozen design has passed
signoff-pixel-eco:
	$(MAKE) --no-print-directory eco-pixel eco-pixel-views
	$(SIGNOFF) run signoff/spc_pixel_eco.toml -j $(THREADS) $(SIGNOFF_ARGS)

signoff-top-eco:
	$(MAKE) --no-print-directory eco-top
	$(SIGNOFF) run signoff/spc_top_eco.toml -j $(THREADS) $(SIGNOFF_ARGS)

# The metal-only change on the routed top, after the late change
signoff-top-metal:
	$(MAKE) --no-print-directory metal-top
	$(SIGNOFF) run signoff/spc_top_metal.toml -j $(THREADS) $(SIGNOFF_ARGS)

SIGNOFF_PRODUCT_STEPS := signoff-pixel signoff-top pixel-check-floorplan-routed check-channels check-flat-timing \
  check-ir-split check-reset-x check-scan check-idle-power check-clock-branches check-spares \
  signoff-pixel-eco signoff-top-eco eco-equiv eco-checks signoff-top-metal metal-equiv metal-checks
SIGNOFF_GRADE_STEPS := signoff-pixel-100 signoff-top-100 grade-checks

# Run a lane's steps one after another, and count them on the last line: $(call signoff_lane,name,steps)
define signoff_lane
	@passed=0; failed=0; failures=""; \
	for step in $(2); do \
	  echo "$(1): running $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	if [ -n "$$failures" ]; then echo "$(1): failed steps:$$failures"; fi; \
	echo "$(1): $$passed passed, $$failed failed"; \
	[ $$failed = 0 ]
endef

.PHONY: signoff-product signoff-grade
signoff-product:
	$(call signoff_lane,signoff-product,$(SIGNOFF_PRODUCT_STEPS))

signoff-grade:
	$(call signoff_lane,signoff-grade,$(SIGNOFF_GRADE_STEPS))

# The product and the grade share no layout, so their lanes run side by side, each pinned to its own
# cores, after the patched sources that both read are written once. Each line is marked with its lane.
SIGNOFF_PRODUCT_CPUS ?= 0-7
SIGNOFF_GRADE_CPUS ?= 8-14

signoff:
	@$(MAKE) --no-print-directory grade-src
	@mkdir -p $(BUILD)/logs
	@set -o pipefail; \
	( taskset -c $(SIGNOFF_PRODUCT_CPUS) $(MAKE) --no-print-directory signoff-product 2>&1 | sed -u 's/^/[product] /' \
	  | tee $(BUILD)/logs/signoff_product.log ) & product=$$!; \
	( taskset -c $(SIGNOFF_GRADE_CPUS) $(MAKE) --no-print-directory signoff-grade 2>&1 | sed -u 's/^/[grade] /' \
	  | tee $(BUILD)/logs/signoff_grade.log ) & grade=$$!; \
	wait $$product; product_status=$$?; wait $$grade; grade_status=$$?; \
	passed=0; failed=0; \
	for log in $(BUILD)/logs/signoff_product.log $(BUILD)/logs/signoff_grade.log; do \
	  counts=$$(grep -Eo ': [0-9]+ passed, [0-9]+ failed$$' $$log | tail -n 1); \
	  if [ -z "$$counts" ]; then echo "signoff: $$log has no count"; failed=$$((failed + 1)); continue; fi; \
	  passed=$$((passed + $$(echo "$$counts" | awk '{print $$2}'))); failed=$$((failed + $$(echo "$$counts" | awk '{print $$4}'))); \
	done; \
	grep -h 'failed steps:' $(BUILD)/logs/signoff_product.log $(BUILD)/logs/signoff_grade.log | sed 's/^\[[a-z]*\] /signoff: /'; \
	echo "signoff: $$passed passed, $$failed failed"; \
	[ $$product_status = 0 ] && [ $$grade_status = 0 ] && [ $$failed = 0 ]

# Small partition picture for the README, from the routed GDS
doc/images/spc_pixel.png: $(PIXEL_FINAL)/spc_pixel.gds flow/common/picture.py
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/common/picture.py -rd gds=$< -rd lyp=$(KIT_PLATFORM)/sky130hd.lyp -rd out=$(abspath $@) -rd width=800
	@test -s $@ || { echo "picture: $@ was not written"; exit 1; }

# The late change's partition, from its routed GDS
doc/images/spc_pixel_eco.png: $(ECO_FINAL)/spc_pixel.gds flow/common/picture.py
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen klayout -zz -r flow/common/picture.py -rd gds=$< -rd lyp=$(KIT_PLATFORM)/sky130hd.lyp -rd out=$(abspath $@) -rd width=800
	@test -s $@ || { echo "picture: $@ was not written"; exit 1; }

readme-pictures: doc/images/spc_pixel.png doc/images/spc_pixel_eco.png doc/images/spc_top.png
.PHONY: readme-pictures
