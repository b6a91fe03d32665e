# Own checks on the metal-only change

METAL_CHECKS ?= $(BUILD)/checks-metal
METAL_CHECK_LOGS := $(METAL_CHECKS)/logs
METAL_FLAT ?= $(BUILD)/flat-metal
METAL_CHECK_TOP := $(BUILD)/metal/final
METAL_CHECK_SRC := $(BUILD)/metal/src
METAL_CHECK_TOP_SIGNOFF := signoff/spc_top_metal.toml

# The product's partitions are the late change's, with their traced chains
METAL_CHECK_PIXEL := $(BUILD)/eco/spc_pixel/final
METAL_CHECK_PIXEL_VIEWS := $(BUILD)/eco/spc_pixel/views
METAL_CHECK_PIXEL_NETLIST := $(METAL_CHECK_PIXEL)/spc_pixel.v

METAL_CHECK_STEPS := metal-check-scan metal-check-flat-timing metal-check-ir-split metal-check-idle-power \
  metal-check-reset-x metal-check-clock-branches

.PHONY: metal-checks $(METAL_CHECK_STEPS)

# Run a check into its log and end with one verdict line: $(call metal_verdict,name,commands)
define metal_verdict
	@mkdir -p $(METAL_CHECK_LOGS)
	@set -o pipefail; if ( $(2) ) 2>&1 | tee $(METAL_CHECK_LOGS)/$(1).log; then \
	  echo "$(1): PASS, log in $(METAL_CHECK_LOGS)/$(1).log"; \
	else \
	  echo "$(1): FAIL$$(grep -Eh -m1 ': FAIL|: failed:' $(METAL_CHECK_LOGS)/$(1).log | sed 's/^/ at /'), log in $(METAL_CHECK_LOGS)/$(1).log"; \
	  exit 1; \
	fi
endef

# Shift through the top's chains, with the STALL flop behind the always-on flop that the change chose, and the
# late change's partitions
METAL_CHECK_CHAINS = $(BUILD)/metal/scan_chains.txt.clk $(BUILD)/spc_top/scan_chains.txt.reg_clk \
  $(foreach offset,4 8 12 16,$(ECO_CHECK_CHAINS):$(offset))

metal-check-scan:
	$(call metal_verdict,$@,$(MAKE) --no-print-directory $(ECO_CHECK_CHAINS) && \
	  $(MAKE) --no-print-directory check-scan-top SCAN_TOP_NETLIST='$(METAL_CHECK_TOP)/spc_top.v $(METAL_CHECK_PIXEL_NETLIST)' \
	    SCAN_TOP_CHAINS='$(METAL_CHECK_CHAINS)' CHECKS=$(METAL_CHECKS))

# Time the four placements flat in every mode and corner
metal-check-flat-timing:
	$(call metal_verdict,$@,$(MAKE) --no-print-directory check-flat-timing FLAT_TOP_FINAL=$(METAL_CHECK_TOP) \
	  FLAT_PIXEL_NETLIST=$(METAL_CHECK_PIXEL_NETLIST) FLAT_PIXEL_SPEF='$(METAL_CHECK_PIXEL)/spc_pixel_{corner}.spef' \
	  FLAT_OUT=$(METAL_FLAT) FLAT_JOBS=$(ECO_FLAT_JOBS) FLAT_THREADS=$(ECO_FLAT_THREADS))

# Measure each level's static drop with the sign-off command's IR check alone, then split it.
# The command's exit is not judged here, because the split reads its report and fails on a missing one.
METAL_CHECK_IR := $(METAL_CHECKS)/signoff

metal-check-ir-split:
	$(call metal_verdict,$@,$(SIGNOFF) run $(ECO_CHECK_PIXEL_SIGNOFF) --only ir -j $(CHECK_THREADS) --out $(METAL_CHECK_IR)/spc_pixel_ir; \
	  $(SIGNOFF) run $(METAL_CHECK_TOP_SIGNOFF) --only ir -j $(CHECK_THREADS) --out $(METAL_CHECK_IR)/spc_top_ir; \
	  $(MAKE) --no-print-directory check-ir-split IR_SPLIT_PIXEL_REPORT=$(METAL_CHECK_IR)/spc_pixel_ir/report.json \
	    IR_SPLIT_TOP_REPORT=$(METAL_CHECK_IR)/spc_top_ir/report.json)

# Compare armed idle, with inhibit words loaded, against the workload
metal-check-idle-power:
	$(call metal_verdict,$@,$(call idle_power_corners,IDLE_POWER_PIXEL_NETLIST=$(METAL_CHECK_PIXEL_NETLIST) \
	  IDLE_POWER_PIXEL_SPEF=$(METAL_CHECK_PIXEL)/spc_pixel_@corner@.spef \
	  IDLE_POWER_PIXEL_DEF=$(METAL_CHECK_PIXEL)/spc_pixel.def \
	  IDLE_POWER_TOP_NETLIST=$(METAL_CHECK_TOP)/spc_top.v IDLE_POWER_TOP_SPEF=$(METAL_CHECK_TOP)/spc_top_@corner@.spef \
	  IDLE_POWER_TOP_DEF=$(METAL_CHECK_TOP)/spc_top.def \
	  IDLE_POWER_MACRO_LEFS='$(ECO_CHECK_SRAM_VIEW).lef $(METAL_CHECK_PIXEL_VIEWS)/spc_pixel.lef' \
	  IDLE_POWER_MACRO_LIBS='$(ECO_CHECK_SRAM_VIEW).lib $(METAL_CHECK_PIXEL_VIEWS)/spc_pixel_@corner@.lib' \
	  CHECK_SIM='$(CHECK_SIM) +inhibit_columns',$(METAL_CHECKS)/idle_power))

# Reset from an unknown state on the patched RTL copy and on the changed netlist
metal-check-reset-x:
	$(call metal_verdict,$@,status=0; \
	  $(RESET_X) --level spc_top --root $(METAL_CHECK_SRC) --out $(METAL_CHECKS)/reset_x/spc_top_rtl || status=1; \
	  $(RESET_X) --level spc_top --netlist $(METAL_CHECK_TOP)/spc_top.v $(METAL_CHECK_PIXEL_NETLIST) \
	    --out $(METAL_CHECKS)/reset_x/spc_top_netlist || status=1; \
	  exit $$status)

# Clock branches of the changed top around the late change's partitions
metal-check-clock-branches:
	$(call metal_verdict,$@,$(MAKE) --no-print-directory check-clock-branches CLOCK_TOP_FINAL=$(METAL_CHECK_TOP) \
	  CLOCK_PIXEL_FINAL=$(METAL_CHECK_PIXEL) CLOCKS=$(METAL_CHECKS)/clocks)

# Run every check, and count them on the last line
metal-checks:
	@passed=0; failed=0; failures=""; \
	for step in $(METAL_CHECK_STEPS); do \
	  echo "metal-checks: running $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	if [ -n "$$failures" ]; then echo "metal-checks: failed steps:$$failures"; fi; \
	echo "metal-checks: $$passed passed, $$failed failed"; \
	[ $$failed = 0 ]
