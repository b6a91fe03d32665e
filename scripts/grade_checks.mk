# Own checks on the 100 MHz grade

GRADE_CHECKS ?= $(BUILD)/checks-grade_100
GRADE_CHECK_LOGS := $(GRADE_CHECKS)/logs
GRADE_FLAT ?= $(BUILD)/flat-grade_100
GRADE_CHECK_PIXEL := $(GRADE)/spc_pixel
GRADE_CHECK_TOP := $(GRADE)/spc_top
GRADE_CHECK_VIEWS := $(GRADE_CHECK_TOP)/views
GRADE_CHECK_PIXEL_SIGNOFF := signoff/spc_pixel_100.toml
GRADE_CHECK_TOP_SIGNOFF := signoff/spc_top_100.toml
GRADE_CHECK_PIXEL_NETLIST := $(GRADE_CHECK_PIXEL)/final/spc_pixel.v
GRADE_CHECK_TOP_NETLIST := $(GRADE_CHECK_TOP)/final/spc_top.v

GRADE_CHECK_STEPS := grade-check-floorplan grade-check-channels grade-check-flat-timing grade-check-ir-split \
  grade-check-reset-x grade-check-scan grade-check-idle-power grade-check-clock-branches grade-check-spares

.PHONY: grade-checks $(GRADE_CHECK_STEPS)

# Run a check into its log and end with one verdict line: $(call grade_verdict,name,commands)
define grade_verdict
	@mkdir -p $(GRADE_CHECK_LOGS)
	@set -o pipefail; if ( $(2) ) 2>&1 | tee $(GRADE_CHECK_LOGS)/$(1).log; then \
	  echo "$(1): PASS, log in $(GRADE_CHECK_LOGS)/$(1).log"; \
	else \
	  echo "$(1): FAIL$$(grep -Eh -m1 ': FAIL|: failed:' $(GRADE_CHECK_LOGS)/$(1).log | sed 's/^/ at /'), log in $(GRADE_CHECK_LOGS)/$(1).log"; \
	  exit 1; \
	fi
endef

# Outline, utilization, pins, layers, chains and spares of the routed partition
grade-check-floorplan:
	$(call grade_verdict,$@,$(GRADE_MAKE) pixel-check-floorplan-routed)

# Channels between the partitions of the routed top
GRADE_FLAT_LAYOUTS = FLAT_TOP_FINAL=$(GRADE_CHECK_TOP)/final FLAT_PIXEL_FINAL=$(GRADE_CHECK_PIXEL)/final \
  FLAT_TOP_VIEWS=$(GRADE_CHECK_VIEWS)

grade-check-channels:
	$(call grade_verdict,$@,$(MAKE) --no-print-directory check-channels $(GRADE_FLAT_LAYOUTS) FLAT_OUT=$(GRADE_FLAT))

# Time the four placements flat in every mode and corner, with the grade's functional SDC
grade-check-flat-timing:
	$(call grade_verdict,$@,$(MAKE) --no-print-directory check-flat-timing $(GRADE_FLAT_LAYOUTS) FLAT_OUT=$(GRADE_FLAT) \
	  FLAT_SDC_FILES='--sdc-file func=constraints/grade_100/spc_top_func.sdc')

# Measure each level's static drop with the sign-off command's IR check alone, then split it.
# The command's exit is not judged here, because the split reads its report and fails on a missing one.
GRADE_CHECK_IR := $(GRADE_CHECKS)/signoff

grade-check-ir-split:
	$(call grade_verdict,$@,$(SIGNOFF) run $(GRADE_CHECK_PIXEL_SIGNOFF) --only ir -j $(CHECK_THREADS) --out $(GRADE_CHECK_IR)/spc_pixel_ir; \
	  $(SIGNOFF) run $(GRADE_CHECK_TOP_SIGNOFF) --only ir -j $(CHECK_THREADS) --out $(GRADE_CHECK_IR)/spc_top_ir; \
	  $(MAKE) --no-print-directory check-ir-split IR_SPLIT_PIXEL_REPORT=$(GRADE_CHECK_IR)/spc_pixel_ir/report.json \
	    IR_SPLIT_TOP_REPORT=$(GRADE_CHECK_IR)/spc_top_ir/report.json)

# Reset from an unknown state on the grade's RTL and on its final netlists
grade-check-reset-x:
	$(call grade_verdict,$@,status=0; \
	  $(RESET_X) --level spc_pixel --root $(GRADE_SRC) --out $(GRADE_CHECKS)/reset_x/spc_pixel_rtl || status=1; \
	  $(RESET_X) --level spc_top --root $(GRADE_SRC) --out $(GRADE_CHECKS)/reset_x/spc_top_rtl || status=1; \
	  $(RESET_X) --level spc_pixel --netlist $(GRADE_CHECK_PIXEL_NETLIST) --out $(GRADE_CHECKS)/reset_x/spc_pixel_netlist || status=1; \
	  $(RESET_X) --level spc_top --netlist $(GRADE_CHECK_TOP_NETLIST) $(GRADE_CHECK_PIXEL_NETLIST) \
	    --out $(GRADE_CHECKS)/reset_x/spc_top_netlist || status=1; \
	  exit $$status)

# Shift through every chain of both final netlists
GRADE_CHECK_PIXEL_CHAINS := $(GRADE_CHECK_PIXEL)/scan_chains.txt
GRADE_CHECK_TOP_CHAINS = $(GRADE_CHECK_TOP)/scan_chains.txt.clk $(GRADE_CHECK_TOP)/scan_chains.txt.reg_clk \
  $(foreach offset,4 8 12 16,$(GRADE_CHECK_PIXEL_CHAINS):$(offset))

grade-check-scan:
	$(call grade_verdict,$@,$(MAKE) --no-print-directory check-scan SCAN_PIXEL_NETLIST=$(GRADE_CHECK_PIXEL_NETLIST) \
	  SCAN_PIXEL_CHAINS=$(GRADE_CHECK_PIXEL_CHAINS) SCAN_TOP_NETLIST='$(GRADE_CHECK_TOP_NETLIST) $(GRADE_CHECK_PIXEL_NETLIST)' \
	  SCAN_TOP_CHAINS='$(GRADE_CHECK_TOP_CHAINS)' CHECKS=$(GRADE_CHECKS))

# The armed-idle bench runs its clock at 12 ns, so the grade runs a copy with the clock line set to 10 ns
GRADE_IDLE_BENCH := $(GRADE_CHECKS)/idle_bench/spc_idle_tb.sv

$(GRADE_IDLE_BENCH): tests/idle_power/spc_idle_tb.sv
	@mkdir -p $(@D)
	sed 's/^  always #6\.0 clk = ~clk;$$/  always #5.0 clk = ~clk;/' $< > $@.partial
	@grep -q '^  always #5\.0 clk = ~clk;$$' $@.partial || { echo "grade: the idle bench's clock line was not found"; exit 1; }
	mv $@.partial $@

# Compare armed idle, with inhibit words loaded, against the workload, both at 10 ns
grade-check-idle-power: $(GRADE_IDLE_BENCH)
	$(call grade_verdict,$@,$(call idle_power_corners,IDLE_POWER_PIXEL_NETLIST=$(GRADE_CHECK_PIXEL_NETLIST) \
	  IDLE_POWER_PIXEL_SPEF=$(GRADE_CHECK_PIXEL)/final/spc_pixel_@corner@.spef \
	  IDLE_POWER_PIXEL_DEF=$(GRADE_CHECK_PIXEL)/final/spc_pixel.def \
	  IDLE_POWER_TOP_NETLIST=$(GRADE_CHECK_TOP_NETLIST) IDLE_POWER_TOP_SPEF=$(GRADE_CHECK_TOP)/final/spc_top_@corner@.spef \
	  IDLE_POWER_TOP_DEF=$(GRADE_CHECK_TOP)/final/spc_top.def \
	  IDLE_POWER_MACRO_LEFS='$(GRADE_CHECK_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lef $(GRADE_CHECK_PIXEL)/views/spc_pixel.lef' \
	  IDLE_POWER_MACRO_LIBS='$(GRADE_CHECK_VIEWS)/sky130_sram_1kbyte_1rw1r_32x256_8.lib $(GRADE_CHECK_PIXEL)/views/spc_pixel_@corner@.lib' \
	  IDLE_POWER_PIXEL_SDC=constraints/grade_100/spc_pixel_func.sdc IDLE_POWER_TOP_SDC=constraints/grade_100/spc_top_func.sdc \
	  IDLE_POWER_PERIOD_NS=10.0 IDLE_POWER_BENCH=$(GRADE_IDLE_BENCH) \
	  CHECK_SIM='$(CHECK_SIM) +inhibit_columns +period_ns=10',$(GRADE_CHECKS)/idle_power))

# Clock branches of the grade's top around its partitions
grade-check-clock-branches:
	$(call grade_verdict,$@,$(MAKE) --no-print-directory check-clock-branches CLOCK_TOP_FINAL=$(GRADE_CHECK_TOP)/final \
	  CLOCK_PIXEL_FINAL=$(GRADE_CHECK_PIXEL)/final CLOCK_TOP_VIEWS=$(GRADE_CHECK_VIEWS) \
	  CLOCK_SDC=constraints/grade_100/spc_top_func.sdc CLOCKS=$(GRADE_CHECKS)/clocks)

# Spare cells of the grade's final top as made
grade-check-spares:
	$(call grade_verdict,$@,$(MAKE) --no-print-directory check-spares SPARES_TOP_DEF=$(GRADE_CHECK_TOP)/final/spc_top.def)

# Run every check, and count them on the last line
grade-checks:
	@passed=0; failed=0; failures=""; \
	for step in $(GRADE_CHECK_STEPS); do \
	  echo "grade-checks: running $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); failures="$$failures $$step"; fi; \
	done; \
	if [ -n "$$failures" ]; then echo "grade-checks: failed steps:$$failures"; fi; \
	echo "grade-checks: $$passed passed, $$failed failed"; \
	[ $$failed = 0 ]
