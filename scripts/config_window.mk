# Validation words written across a frame

CONFIG_WINDOW ?= $(BUILD)/config_window
CONFIG_WINDOW_PATCH := tests/cases/config_window/unmended.patch
CONFIG_WINDOW_TOP := spc_config_window_tb
CONFIG_WINDOW_BENCH := tests/config_window/spc_config_window_pkg.sv tests/config_window/spc_config_window_tb.sv
CONFIG_WINDOW_MODELS := $(sort $(wildcard tb/models/*.sv))
CONFIG_WINDOW_CONFIG ?= signoff/spc_top_metal.toml

# Unmended sources: a copy of the metal-only change's sources with the mend reverted, or a folder
# named here that already holds rtl/ without the mend
CONFIG_WINDOW_UNMENDED_SRC ?=
ifeq ($(CONFIG_WINDOW_UNMENDED_SRC),)
CONFIG_WINDOW_UNMENDED := $(CONFIG_WINDOW)/unmended/src
CONFIG_WINDOW_UNMENDED_READY := $(CONFIG_WINDOW_UNMENDED)/patched.txt
else
CONFIG_WINDOW_UNMENDED := $(CONFIG_WINDOW_UNMENDED_SRC)
CONFIG_WINDOW_UNMENDED_READY :=
endif

# The design's files, the extra bench's runs and the design's first clock, as the sign-off configuration gives them
CONFIG_WINDOW_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/spc_top_metal.json"))["files"]))')
CONFIG_WINDOW_RUNS = python3 -c 'import tomllib; print("\n".join(run for bench in tomllib.load(open("$(CONFIG_WINDOW_CONFIG)", "rb"))["extra_bench"] if bench["top"] == "$(CONFIG_WINDOW_TOP)" for run in bench["plusargs"]))'
CONFIG_WINDOW_PERIOD = $(shell python3 -c 'import json, tomllib; design = tomllib.load(open("$(CONFIG_WINDOW_CONFIG)", "rb"))["design"]; print("%g" % json.load(open(design))["clocks"][0]["period_ns"])')

# Build as sign-off does, with unknown initial values made unique
CONFIG_WINDOW_FLAGS = $(filter-out --top-module spc_tb,$(VERILATOR_FLAGS)) --top-module $(CONFIG_WINDOW_TOP) \
  --x-initial unique --x-assign unique

.PHONY: check-config-window

# Copy the patched sources and revert the mend
$(CONFIG_WINDOW)/unmended/src/patched.txt: $(METAL_SRC)/patched.txt $(wildcard $(CONFIG_WINDOW_PATCH))
	@test -f $(CONFIG_WINDOW_PATCH) || { echo "config_window: $(CONFIG_WINDOW_PATCH) is missing, so name unmended sources in CONFIG_WINDOW_UNMENDED_SRC"; exit 1; }
	rm -rf $(@D)
	mkdir -p $(@D)
	cp -r $(METAL_SRC)/rtl $(@D)/
	patch -p1 --no-backup-if-mismatch -d $(@D) < $(CONFIG_WINDOW_PATCH)
	@if find $(@D) -name '*.rej' | grep -q .; then echo "config_window: the patch left rejects"; exit 1; fi
	echo "config_window: $(CONFIG_WINDOW_PATCH) applied" > $@

# Build the bench on the sources under $(1) into $(2)
define config_window_build
	@mkdir -p $(2)
	@echo "config_window: building the bench on $(1)"
	@$(PIN) $(VERILATOR) $(CONFIG_WINDOW_FLAGS) --Mdir $(2)/obj -o ../bench \
	  $(subst build/metal/src,$(1),$(CONFIG_WINDOW_RTL)) $(CONFIG_WINDOW_MODELS) $(CONFIG_WINDOW_BENCH) $(SIM_KIT_LIBS) \
	  > $(2)/build.log 2>&1 || { grep -m20 '%Error' $(2)/build.log; exit 1; }
endef

$(CONFIG_WINDOW)/mended/bench: $(METAL_SRC)/patched.txt $(CONFIG_WINDOW_BENCH) designs/spc_top_metal.json scripts/config_window.mk
	$(call config_window_build,$(METAL_SRC),$(@D))

$(CONFIG_WINDOW)/unmended/bench: $(CONFIG_WINDOW_UNMENDED_READY) $(wildcard $(CONFIG_WINDOW_UNMENDED)/rtl/*/*.sv) \
  $(CONFIG_WINDOW_BENCH) designs/spc_top_metal.json scripts/config_window.mk
	$(call config_window_build,$(CONFIG_WINDOW_UNMENDED),$(@D))

# Every run on the unmended copy must stop at the bench's mix message, then every run on the
# patched sources must pass. Each run gets the design's period last, as sign-off adds it.
check-config-window: $(CONFIG_WINDOW)/unmended/bench $(CONFIG_WINDOW)/mended/bench $(CONFIG_WINDOW_CONFIG)
	@rm -rf $(CONFIG_WINDOW)/unmended/runs $(CONFIG_WINDOW)/mended/runs
	@mkdir -p $(CONFIG_WINDOW)/unmended/runs $(CONFIG_WINDOW)/mended/runs
	@ulimit -c 0; status=0; runs=0; period=$(CONFIG_WINDOW_PERIOD); \
	while read -r args; do \
	  runs=$$((runs + 1)); \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  echo "config_window: unmended copy, $$args"; \
	  log=$(CONFIG_WINDOW)/unmended/runs/$$name.log; \
	  $(PIN) $(CONFIG_WINDOW)/unmended/bench +verilator+seed+1 $$args +period_ns=$$period > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if grep -q '^BENCH FAIL mix: ' $$log && [ "$$last" != "BENCH PASS" ]; then \
	    echo "config_window: unmended copy failed as it must:"; grep -m1 '^BENCH FAIL mix: ' $$log | cut -c 1-300 | sed 's/^/  /'; \
	  else \
	    echo "config_window: FAIL, the unmended copy gave no mix, last line: $$(grep -m1 'BENCH FAIL' $$log || echo "$$last")"; status=1; \
	  fi; \
	done < <($(CONFIG_WINDOW_RUNS)); \
	if [ $$runs = 0 ]; then echo "config_window: FAIL, no run of $(CONFIG_WINDOW_TOP) in $(CONFIG_WINDOW_CONFIG)"; exit 1; fi; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  echo "config_window: patched sources, $$args"; \
	  log=$(CONFIG_WINDOW)/mended/runs/$$name.log; \
	  start=$$(date +%s%N); \
	  $(PIN) $(CONFIG_WINDOW)/mended/bench +verilator+seed+1 $$args +period_ns=$$period > $$log 2>&1; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  grep -E '^config_window: case [ABC](, phase|: [0-9]+ writes)' $$log | sed 's/^config_window: /  /'; \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $$log; then \
	    echo "config_window: pass in $$milliseconds ms"; \
	  else \
	    echo "config_window: FAIL on the patched sources: $$(grep -m1 -E 'BENCH FAIL|%Error|Assertion failed' $$log | cut -c 1-300 || echo "$$last")"; status=1; \
	  fi; \
	done < <($(CONFIG_WINDOW_RUNS)); \
	if [ $$status = 0 ]; then echo "check-config-window: PASS, logs in $(CONFIG_WINDOW)"; \
	else echo "check-config-window: FAIL, logs in $(CONFIG_WINDOW)"; fi; \
	exit $$status
