# Project checks beside sign-off

CHECKS := $(BUILD)/checks
CHECK_THREADS ?= 2
CHECK_PYTHON = PYTHONDONTWRITEBYTECODE=1 $(CHECK_SIM_ENV) CHECK_OPENROAD='$(PIN) openroad -exit -no_init -threads $(CHECK_THREADS)' python3

.PHONY: check-reset-x check-reset-x-cases check-scan check-scan-pixel check-scan-top check-scan-cases
.PHONY: check-idle-power check-idle-power-at check-idle-power-cases check-spares check-spares-cases check-all check-all-cases

check-all: check-reset-x check-scan check-idle-power check-spares
check-all-cases: check-reset-x-cases check-scan-cases check-idle-power-cases check-spares-cases

# Expect a check to fail on a case with the message that names its fault: $(call expect_fail,check,pattern,what)
define expect_fail
	@found=$$($(1)); echo "$$found"; \
	if echo "$$found" | grep -Eq '$(2)'; then echo "$(3) fails as it must"; \
	else echo "$(3) was not caught"; exit 1; fi
endef

# Reset from an unknown state, on the RTL and on the netlists of both levels
RESET_X_PIXEL_NETLIST ?= $(BUILD)/spc_pixel/spc_pixel_placed.v
RESET_X_TOP_NETLIST ?= $(BUILD)/spc_top/spc_top_placed.v $(RESET_X_PIXEL_NETLIST)
RESET_X = $(CHECK_PYTHON) scripts/check_reset_x.py

check-reset-x:
	@status=0; \
	$(RESET_X) --level spc_pixel --out $(CHECKS)/reset_x/spc_pixel_rtl || status=1; \
	$(RESET_X) --level spc_top --out $(CHECKS)/reset_x/spc_top_rtl || status=1; \
	$(RESET_X) --level spc_pixel --netlist $(RESET_X_PIXEL_NETLIST) --out $(CHECKS)/reset_x/spc_pixel_netlist || status=1; \
	$(RESET_X) --level spc_top --netlist $(RESET_X_TOP_NETLIST) --out $(CHECKS)/reset_x/spc_top_netlist || status=1; \
	exit $$status

# A copy of the RTL with the reset of the window counter taken out
RESET_X_CASE := $(CHECKS)/cases/reset_x
RESET_X_CASE_RUN = $(RESET_X) --level spc_pixel --root $(RESET_X_CASE) --out $(RESET_X_CASE)/run
RESET_X_CASE_NAME := reset_x: the RTL without the window counter reset

check-reset-x-cases:
	rm -rf $(RESET_X_CASE) && mkdir -p $(RESET_X_CASE) && cp -rL rtl $(RESET_X_CASE)/
	patch --batch -s -d $(RESET_X_CASE) -p1 < tests/cases/reset_x/window_reset.patch
	$(call expect_fail,$(RESET_X_CASE_RUN),^reset_x: FAIL spc_pixel rtl: [1-9][0-9]* unknown,$(RESET_X_CASE_NAME))

# Scan shift through every chain of the stitched netlists
SCAN_PIXEL_NETLIST ?= $(BUILD)/spc_pixel/spc_pixel_placed.v
SCAN_PIXEL_CHAINS ?= $(BUILD)/spc_pixel/scan_chains.txt
SCAN_TOP_NETLIST ?= $(BUILD)/spc_top/spc_top_placed.v $(SCAN_PIXEL_NETLIST)
SCAN_TOP_CHAINS ?= $(BUILD)/spc_top/scan_chains.txt.clk $(BUILD)/spc_top/scan_chains.txt.reg_clk \
  $(foreach offset,4 8 12 16,$(SCAN_PIXEL_CHAINS):$(offset))
SCAN = $(CHECK_PYTHON) scripts/check_scan_shift.py

check-scan: check-scan-pixel check-scan-top

check-scan-pixel:
	@$(SCAN) --level spc_pixel --netlist $(SCAN_PIXEL_NETLIST) --chains $(SCAN_PIXEL_CHAINS) --out $(CHECKS)/scan/spc_pixel

check-scan-top:
	@$(SCAN) --level spc_top --netlist $(SCAN_TOP_NETLIST) --chains $(SCAN_TOP_CHAINS) --out $(CHECKS)/scan/spc_top

# A copy of the partition netlist with the scan data inputs of two flops of one chain swapped
SCAN_CASE := $(CHECKS)/cases/scan_shift
SCAN_CASE_RUN = $(SCAN) --level spc_pixel --netlist $(SCAN_CASE)/spc_pixel_swapped.v --chains $(SCAN_PIXEL_CHAINS) \
  --out $(SCAN_CASE)/run
SCAN_CASE_NAME := scan_shift: the netlist with two swapped links

check-scan-cases:
	mkdir -p $(SCAN_CASE)
	python3 tests/cases/scan_shift/swap_links.py --netlist $(SCAN_PIXEL_NETLIST) --chains $(SCAN_PIXEL_CHAINS) \
	  --links tests/cases/scan_shift/links.txt --out $(SCAN_CASE)/spc_pixel_swapped.v
	$(call expect_fail,$(SCAN_CASE_RUN),^scan_shift: FAIL spc_pixel: 3 of 4 chains,$(SCAN_CASE_NAME))

# Armed-idle power against the workload, on the routed partition and the latest top, at the specification's
# corner against its limit and at tt against the target of this work. A level without extracted parasitics
# is estimated from its placement.
IDLE_POWER_CORNERS := ss_100C_1v60 tt_025C_1v80
IDLE_POWER_FIRST := $(firstword $(IDLE_POWER_CORNERS))
IDLE_POWER_TARGET_ss_100C_1v60 := 0.15
IDLE_POWER_TARGET_tt_025C_1v80 := 0.10
IDLE_POWER_CORNER ?= $(IDLE_POWER_FIRST)
IDLE_POWER_PIXEL_SPEF ?= $(wildcard $(BUILD)/spc_pixel/final/spc_pixel_$(IDLE_POWER_CORNER).spef)
IDLE_POWER_PIXEL_NETLIST ?= $(if $(IDLE_POWER_PIXEL_SPEF),$(BUILD)/spc_pixel/final/spc_pixel.v,$(BUILD)/spc_pixel/spc_pixel_placed.v)
IDLE_POWER_PIXEL_DEF ?= $(BUILD)/spc_pixel/spc_pixel_placed.def
IDLE_POWER_TOP_SPEF ?= $(wildcard $(BUILD)/spc_top/final/spc_top_$(IDLE_POWER_CORNER).spef)
IDLE_POWER_TOP_NETLIST ?= $(if $(IDLE_POWER_TOP_SPEF),$(BUILD)/spc_top/final/spc_top.v,$(BUILD)/spc_top/spc_top_placed.v)
IDLE_POWER_TOP_DEF ?= $(BUILD)/spc_top/spc_top_placed.def
IDLE_POWER_MACRO_LEFS ?= $(BUILD)/spc_top/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef $(BUILD)/spc_top/views/spc_pixel.lef
IDLE_POWER_MACRO_LIBS ?= $(BUILD)/spc_top/views/sky130_sram_1kbyte_1rw1r_32x256_8.lib \
  $(BUILD)/spc_pixel/views/spc_pixel_$(IDLE_POWER_CORNER).lib
IDLE_POWER_OUT ?= $(CHECKS)/idle_power
IDLE_POWER_RUN = $(IDLE_POWER_OUT)/$(IDLE_POWER_CORNER)
IDLE_POWER_PIXEL_SDC ?= constraints/spc_pixel_func.sdc
IDLE_POWER_TOP_SDC ?= constraints/spc_top_func.sdc
IDLE_POWER_PERIOD_NS ?= 12.0
IDLE_POWER_BENCH ?= tests/idle_power/spc_idle_tb.sv
IDLE_POWER_ACTIVITY ?=
IDLE_POWER = $(CHECK_PYTHON) scripts/check_idle_power.py --pixel-sdc $(IDLE_POWER_PIXEL_SDC) \
  --top-sdc $(IDLE_POWER_TOP_SDC) --period-ns $(IDLE_POWER_PERIOD_NS) --idle-bench $(IDLE_POWER_BENCH) --lefs $(KIT_TECH_LEF) $(KIT_CELL_LEF) --libs $(call KIT_LIB,$(IDLE_POWER_CORNER)) \
  --macro-lefs $(IDLE_POWER_MACRO_LEFS) --macro-libs $(IDLE_POWER_MACRO_LIBS) --rc $(KIT_RC) \
  --target $(IDLE_POWER_TARGET_$(IDLE_POWER_CORNER)) \
  $(if $(IDLE_POWER_ACTIVITY),--idle-activity $(IDLE_POWER_ACTIVITY)/idle.saif --load-activity $(IDLE_POWER_ACTIVITY)/load.saif)

check-idle-power-at:
	@echo "idle_power: corner $(IDLE_POWER_CORNER), target $(IDLE_POWER_TARGET_$(IDLE_POWER_CORNER))"
	@$(IDLE_POWER) --pixel-netlist $(IDLE_POWER_PIXEL_NETLIST) --pixel-spef '$(IDLE_POWER_PIXEL_SPEF)' \
	  --pixel-def $(IDLE_POWER_PIXEL_DEF) --top-netlist $(IDLE_POWER_TOP_NETLIST) --top-spef '$(IDLE_POWER_TOP_SPEF)' \
	  --top-def $(IDLE_POWER_TOP_DEF) --out $(IDLE_POWER_RUN)

# Run every corner, the later ones on the activity that the first simulated, and fail if any fails:
# $(call idle_power_corners,make arguments with @corner@ in the corner's file names,output folder)
idle_power_corners = status=0; $(foreach corner,$(IDLE_POWER_CORNERS),$(MAKE) --no-print-directory check-idle-power-at \
  IDLE_POWER_CORNER=$(corner) $(subst @corner@,$(corner),$(1)) IDLE_POWER_OUT=$(2) \
  $(if $(filter-out $(IDLE_POWER_FIRST),$(corner)),IDLE_POWER_ACTIVITY=$(2)/$(IDLE_POWER_FIRST)) || status=1;) \
  [ $$status = 0 ]

check-idle-power:
	@$(call idle_power_corners,,$(IDLE_POWER_OUT))

# Power of the check's layouts by level and cell class, from the check's own activity
POWER_BREAKDOWN_OUT ?= $(IDLE_POWER_RUN)/breakdown
power-breakdown:
	@$(CHECK_PYTHON) scripts/power_breakdown.py --check-out $(IDLE_POWER_RUN) --pixel-sdc constraints/spc_pixel_func.sdc \
	  --top-sdc constraints/spc_top_func.sdc --lefs $(KIT_TECH_LEF) $(KIT_CELL_LEF) --libs $(call KIT_LIB,$(IDLE_POWER_CORNER)) \
	  --macro-lefs $(IDLE_POWER_MACRO_LEFS) --macro-libs $(IDLE_POWER_MACRO_LIBS) --rc $(KIT_RC) --jobs $(THREADS) \
	  --out $(POWER_BREAKDOWN_OUT)
.PHONY: power-breakdown

# The workload's activity stands in for the idle run, with no clock gated.
# The case reads the layouts that the check measured.
IDLE_POWER_SEEN = $(IDLE_POWER_RUN)/inputs
IDLE_POWER_CASE = $(IDLE_POWER) --pixel-netlist $(IDLE_POWER_SEEN)/pixel_netlist.v \
  --pixel-spef '$(wildcard $(IDLE_POWER_SEEN)/pixel_spef.spef)' --pixel-def $(IDLE_POWER_SEEN)/pixel_def.def \
  --top-netlist $(IDLE_POWER_SEEN)/top_netlist.v --top-spef '$(wildcard $(IDLE_POWER_SEEN)/top_spef.spef)' \
  --top-def $(IDLE_POWER_SEEN)/top_def.def --idle-activity $(IDLE_POWER_RUN)/load.saif \
  --load-activity $(IDLE_POWER_RUN)/load.saif --out $(CHECKS)/cases/idle_power
IDLE_POWER_CASE_NAME := idle_power: the workload given as the idle run

# The measured idle run against a target of 1%, inside the limit and over the target
IDLE_POWER_TARGET_CASE = $(IDLE_POWER) --pixel-netlist $(IDLE_POWER_SEEN)/pixel_netlist.v \
  --pixel-spef '$(wildcard $(IDLE_POWER_SEEN)/pixel_spef.spef)' --pixel-def $(IDLE_POWER_SEEN)/pixel_def.def \
  --top-netlist $(IDLE_POWER_SEEN)/top_netlist.v --top-spef '$(wildcard $(IDLE_POWER_SEEN)/top_spef.spef)' \
  --top-def $(IDLE_POWER_SEEN)/top_def.def --idle-activity $(IDLE_POWER_RUN)/idle.saif \
  --load-activity $(IDLE_POWER_RUN)/load.saif --out $(CHECKS)/cases/idle_power_target --target 0.01
IDLE_POWER_TARGET_CASE_NAME := idle_power: the measured idle run against a 1% target

check-idle-power-cases:
	@test -f $(IDLE_POWER_RUN)/load.saif || { echo "idle_power: run make check-idle-power first for its activity"; exit 1; }
	$(call expect_fail,$(IDLE_POWER_CASE),^idle_power: FAIL armed idle [0-9.]+% of the sustained,$(IDLE_POWER_CASE_NAME))
	$(call expect_fail,$(IDLE_POWER_TARGET_CASE),^idle_power: FAIL armed idle [0-9.]+% .*: over the target,$(IDLE_POWER_TARGET_CASE_NAME))

# Spare cells of the top's final layout against the groups that the flow's settings name
SPARES_TOP_DEF ?= $(BUILD)/spc_top/final/spc_top.def
SPARES = $(CHECK_PYTHON) scripts/check_spares.py --settings flow/spc_top/settings.tcl --lef $(KIT_CELL_LEF)

check-spares:
	@$(SPARES) --def $(SPARES_TOP_DEF)

# A copy of the final DEF with one spare inverter resized
SPARES_CASE_DEF := $(CHECKS)/cases/spares/spc_top.def

check-spares-cases:
	@mkdir -p $(dir $(SPARES_CASE_DEF))
	sed 's/^\( *- spare_register_0_inv_2_0 sky130_fd_sc_hd__\)inv_2 /\1inv_4 /' $(SPARES_TOP_DEF) > $(SPARES_CASE_DEF)
	$(call expect_fail,$(SPARES) --def $(SPARES_CASE_DEF),^spares: FAIL .*spare_register_0_inv_2_0 is a sky130_fd_sc_hd__inv_4,spares: a resized spare inverter)

# Mask SRAM derates: the ratios of the kit's standard-cell corners, and the SDC's factors and SRAM
# clock pin uncertainties against them. The committed output is constraints/sram_derate.txt.
.PHONY: check-sram-derate
check-sram-derate:
	@mkdir -p $(CHECKS)
	@PYTHONDONTWRITEBYTECODE=1 python3 scripts/sram_derate.py --sdc constraints/spc_top_ports.sdc > $(CHECKS)/sram_derate.txt.partial \
	  || { cat $(CHECKS)/sram_derate.txt.partial; exit 1; }
	@mv $(CHECKS)/sram_derate.txt.partial $(CHECKS)/sram_derate.txt
	@if diff -u constraints/sram_derate.txt $(CHECKS)/sram_derate.txt; then echo "sram_derate: the SDC matches constraints/sram_derate.txt"; \
	else echo "sram_derate: the ratios differ from constraints/sram_derate.txt"; exit 1; fi
