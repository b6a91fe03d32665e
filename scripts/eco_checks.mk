# Own checks on the late change

ECO_CHECKS ?= $(BUILD)/checks-eco
ECO_FLAT ?= $(BUILD)/flat-eco
ECO_FLAT_JOBS ?= 1
ECO_FLAT_THREADS ?= 2

# Read the late change's layouts and the frozen top, which the change keeps
ECO_CHECK_FINAL ?= $(BUILD)/eco/spc_pixel/final
ECO_CHECK_VIEWS ?= $(BUILD)/eco/spc_pixel/views
ECO_CHECK_SRC ?= $(BUILD)/eco/src
ECO_CHECK_NETLIST ?= $(ECO_CHECK_FINAL)/spc_pixel.v
ECO_CHECK_FROZEN_CHAINS ?= $(BUILD)/spc_pixel/scan_chains.txt
ECO_CHECK_TOP_NETLIST ?= $(BUILD)/spc_top/final/spc_top.v
ECO_CHECK_TOP_VIEWS ?= $(BUILD)/spc_top/views
ECO_CHECK_PIXEL_SIGNOFF ?= signoff/spc_pixel_eco.toml
ECO_CHECK_TOP_SIGNOFF ?= signoff/spc_top_eco.toml
ECO_CHECK_CHAINS := $(ECO_CHECKS)/chains/spc_pixel_scan_chains.txt
ECO_CHECK_LOGS := $(ECO_CHECKS)/logs

ECO_CHECK_STEPS := eco-check-chains eco-check-scan eco-check-flat-timing eco-check-ir-split eco-check-idle-power \
  eco-check-reset-x eco-check-floorplan

.PHONY: eco-checks eco-check-chains-cases $(ECO_CHECK_STEPS)

# Run a check into its log and end with one verdict line: $(call eco_verdict,name,commands)
define eco_verdict
	@mkdir -p $(ECO_CHECK_LOGS)
	@set -o pipefail; if ( $(2) ) 2>&1 | tee $(ECO_CHECK_LOGS)/$(1).log; then \
	  echo "$(1): PASS, log in $(ECO_CHECK_LOGS)/$(1).log"; \
	else \
	  echo "$(1): FAIL$$(grep -Eh -m1 ': FAIL|: failed:' $(ECO_CHECK_LOGS)/$(1).log | sed 's/^/ at /'), log in $(ECO_CHECK_LOGS)/$(1).log"; \
	  exit 1; \
	fi
endef

# Trace the chains, which must keep the frozen order as their first part
ECO_TRACE = python3 scripts/trace_chains.py --lib $(KIT_SLOW_LIB) --frozen $(ECO_CHECK_FROZEN_CHAINS)

$(ECO_CHECK_CHAINS): $(ECO_CHECK_NETLIST) $(ECO_CHECK_FROZEN_CHAINS) scripts/trace_chains.py
	$(ECO_TRACE) --netlist $(ECO_CHECK_NETLIST) --out $@

eco-check-chains:
	$(call eco_verdict,$@,rm -f $(ECO_CHECK_CHAINS) && $(MAKE) --no-print-directory $(ECO_CHECK_CHAINS))

# Swap two old flops of chain 2 in a copy of the netlist, which the trace must refuse
ECO_CHECK_CASE := $(ECO_CHECKS)/cases/trace_chains

eco-check-chains-cases:
	mkdir -p $(ECO_CHECK_CASE)
	python3 tests/cases/trace_chains/swap_flops.py --netlist $(ECO_CHECK_NETLIST) --chains $(ECO_CHECK_FROZEN_CHAINS) \
	  --flops tests/cases/trace_chains/flops.txt --out $(ECO_CHECK_CASE)/spc_pixel_swapped.v
	$(call expect_fail,$(ECO_TRACE) --netlist $(ECO_CHECK_CASE)/spc_pixel_swapped.v --out $(ECO_CHECK_CASE)/scan_chains.txt,^trace_chains: chain on scan_in\[2\] holds .* at position 200[^0-9],trace_chains: two old flops swapped)

# Shift through the traced chains of the partition and of the top around it
eco-check-scan:
	$(call eco_verdict,$@,$(MAKE) --no-print-directory $(ECO_CHECK_CHAINS) && { status=0; \
	  $(MAKE) --no-print-directory check-scan-pixel SCAN_PIXEL_NETLIST=$(ECO_CHECK_NETLIST) \
	    SCAN_PIXEL_CHAINS=$(ECO_CHECK_CHAINS) CHECKS=$(ECO_CHECKS) || status=1; \
	  $(MAKE) --no-print-directory check-scan-top SCAN_TOP_NETLIST='$(ECO_CHECK_TOP_NETLIST) $(ECO_CHECK_NETLIST)' \
	    SCAN_PIXEL_CHAINS=$(ECO_CHECK_CHAINS) CHECKS=$(ECO_CHECKS) || status=1; \
	  exit $$status; })

# Time the four placements flat with the partition's netlist and parasitics
eco-check-flat-timing:
	$(call eco_verdict,$@,$(MAKE) --no-print-directory check-flat-timing FLAT_PIXEL_NETLIST=$(ECO_CHECK_NETLIST) \
	  FLAT_PIXEL_SPEF='$(ECO_CHECK_FINAL)/spc_pixel_{corner}.spef' FLAT_OUT=$(ECO_FLAT) \
	  FLAT_JOBS=$(ECO_FLAT_JOBS) FLAT_THREADS=$(ECO_FLAT_THREADS))

# Measure each level's static drop with the sign-off command's IR check alone, then split it.
# The command's exit is not judged here, because the split reads its report and fails on a missing one.
ECO_CHECK_IR := $(ECO_CHECKS)/signoff

eco-check-ir-split:
	$(call eco_verdict,$@,$(SIGNOFF) run $(ECO_CHECK_PIXEL_SIGNOFF) --only ir -j $(CHECK_THREADS) --out $(ECO_CHECK_IR)/spc_pixel_ir; \
	  $(SIGNOFF) run $(ECO_CHECK_TOP_SIGNOFF) --only ir -j $(CHECK_THREADS) --out $(ECO_CHECK_IR)/spc_top_ir; \
	  $(MAKE) --no-print-directory check-ir-split IR_SPLIT_PIXEL_REPORT=$(ECO_CHECK_IR)/spc_pixel_ir/report.json \
	    IR_SPLIT_TOP_REPORT=$(ECO_CHECK_IR)/spc_top_ir/report.json)

# Compare armed idle, with inhibit words loaded, against the workload.
# The idle bench takes the option from the simulator's command line, and the workload bench ignores it.
ECO_CHECK_SRAM_VIEW := $(ECO_CHECK_TOP_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8

eco-check-idle-power:
	$(call eco_verdict,$@,$(call idle_power_corners,IDLE_POWER_PIXEL_NETLIST=$(ECO_CHECK_NETLIST) \
	  IDLE_POWER_PIXEL_SPEF=$(ECO_CHECK_FINAL)/spc_pixel_@corner@.spef \
	  IDLE_POWER_PIXEL_DEF=$(ECO_CHECK_FINAL)/spc_pixel.def \
	  IDLE_POWER_MACRO_LEFS='$(ECO_CHECK_SRAM_VIEW).lef $(ECO_CHECK_VIEWS)/spc_pixel.lef' \
	  IDLE_POWER_MACRO_LIBS='$(ECO_CHECK_SRAM_VIEW).lib $(ECO_CHECK_VIEWS)/spc_pixel_@corner@.lib' \
	  CHECK_SIM='$(CHECK_SIM) +inhibit_columns',$(ECO_CHECKS)/idle_power))

# Reset from an unknown state on the patched RTL copy and on the netlists
eco-check-reset-x:
	$(call eco_verdict,$@,status=0; \
	  $(RESET_X) --level spc_pixel --root $(ECO_CHECK_SRC) --out $(ECO_CHECKS)/reset_x/spc_pixel_rtl || status=1; \
	  $(RESET_X) --level spc_top --root $(ECO_CHECK_SRC) --out $(ECO_CHECKS)/reset_x/spc_top_rtl || status=1; \
	  $(RESET_X) --level spc_pixel --netlist $(ECO_CHECK_NETLIST) --out $(ECO_CHECKS)/reset_x/spc_pixel_netlist || status=1; \
	  $(RESET_X) --level spc_top --netlist $(ECO_CHECK_TOP_NETLIST) $(ECO_CHECK_NETLIST) \
	    --out $(ECO_CHECKS)/reset_x/spc_top_netlist || status=1; \
	  exit $$status)

# Hold the routed partition to its floorplan and chains, then its utilization to the 50% target plus one point
eco-check-floorplan:
	$(call eco_verdict,$@,$(MAKE) --no-print-directory $(ECO_CHECK_CHAINS) && { status=0; \
	  $(PIXEL_CHECK_FLOORPLAN) --def $(ECO_CHECK_FINAL)/spc_pixel.def --chains $(ECO_CHECK_CHAINS) --stage routed || status=1; \
	  $(MAKE) --no-print-directory check-channels FLAT_PIXEL_FINAL=$(ECO_CHECK_FINAL) FLAT_OUT=$(ECO_FLAT) || status=1; \
	  exit $$status; })

# Run every check, and count them on the last line
eco-checks:
	@passed=0; failed=0; failures=""; \
	for step in $(ECO_CHECK_STEPS); do \
	  echo "eco-checks: running $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	if [ -n "$$failures" ]; then echo "eco-checks: failed steps:$$failures"; fi; \
	echo "eco-checks: $$passed passed, $$failed failed"; \
	[ $$failed = 0 ]
