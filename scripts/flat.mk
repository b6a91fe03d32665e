# Flat timing, IR split and top channel checks

include flow/common/kit.mk

FLAT := $(BUILD)/flat
FLAT_JOBS ?= 2
FLAT_THREADS ?= 2
FLAT_PYTHON = PYTHONDONTWRITEBYTECODE=1 python3

.PHONY: check-flat check-flat-cases check-flat-timing check-flat-timing-cases check-ir-split check-ir-split-cases
.PHONY: check-channels check-channels-cases

check-flat: check-flat-timing check-ir-split check-channels
check-flat-cases: check-flat-timing-cases check-ir-split-cases check-channels-cases

# Expect a check to fail with the message that names its fault: $(call flat_expect_fail,command,pattern,case)
define flat_expect_fail
	@found=$$($(1) 2>&1); echo "$$found"; \
	if echo "$$found" | grep -Eq '$(2)'; then echo "$(3) fails as it must"; \
	else echo "$(3) was not caught"; exit 1; fi
endef

# Final layouts of both levels, as their flows leave them. Each input can be set
# on make's command line, for example to time a copy of the layouts.
FLAT_PIXEL_FINAL ?= $(BUILD)/spc_pixel/final
FLAT_TOP_FINAL ?= $(BUILD)/spc_top/final
FLAT_TOP_VIEWS ?= $(BUILD)/spc_top/views
FLAT_TOP_NETLIST ?= $(FLAT_TOP_FINAL)/spc_top.v
FLAT_PIXEL_NETLIST ?= $(FLAT_PIXEL_FINAL)/spc_pixel.v
FLAT_TOP_SPEF ?= $(FLAT_TOP_FINAL)/spc_top_{corner}.spef
FLAT_PIXEL_SPEF ?= $(FLAT_PIXEL_FINAL)/spc_pixel_{corner}.spef
FLAT_OUT ?= $(FLAT)
FLAT_SRAM := sky130_sram_1kbyte_1rw1r_32x256_8
FLAT_SLOW := ss_100C_1v60
FLAT_TYPICAL := tt_025C_1v80
FLAT_FAST := ff_n40C_1v95

# Flat timing in every mode at the slow, typical and fast corners.
# The SRAM has a typical view only, which stands in at every corner with the SDC's SRAM derates
# (late 2.81, early 0.58, setup check 2.08, 0.024 ns more hold at its clock pins).
FLAT_TIMING = $(FLAT_PYTHON) scripts/flat_timing.py --pnr '$(PNR)' --jobs $(FLAT_JOBS) --threads $(FLAT_THREADS) \
  --lef $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(FLAT_TOP_VIEWS)/$(FLAT_SRAM).lef \
  --lib $(FLAT_SLOW)=$(KIT_SLOW_LIB) --lib $(FLAT_SLOW)=$(FLAT_TOP_VIEWS)/$(FLAT_SRAM).lib \
  --lib $(FLAT_TYPICAL)=$(call KIT_LIB,$(FLAT_TYPICAL)) --lib $(FLAT_TYPICAL)=$(FLAT_TOP_VIEWS)/$(FLAT_SRAM).lib \
  --lib $(FLAT_FAST)=$(KIT_FAST_LIB) --lib $(FLAT_FAST)=$(FLAT_TOP_VIEWS)/$(FLAT_SRAM).lib \
  --top-netlist $(FLAT_TOP_NETLIST) --pixel-netlist $(FLAT_PIXEL_NETLIST) \
  --top-spef '$(FLAT_TOP_SPEF)' --pixel-spef '$(FLAT_PIXEL_SPEF)' \
  --unmatched '$(PNR_UNMATCHED)'

check-flat-timing:
	@$(FLAT_TIMING) --modes func capture shift --corners $(FLAT_SLOW) $(FLAT_TYPICAL) $(FLAT_FAST) \
	  --out $(FLAT_OUT)/runs --report $(FLAT_OUT)/report.txt

# The functional SDC with the core clock cut to 6 ns, at one corner: $(call FLAT_TIMING_CASE,corner)
FLAT_TIMING_CASE = $(FLAT_TIMING) --modes func --corners $(1) \
  --sdc-file func=tests/cases/flat_timing/spc_top_func_6ns.sdc \
  --out $(FLAT_OUT)/cases/flat_timing --report $(FLAT_OUT)/cases/flat_timing/report_$(1).txt

check-flat-timing-cases:
	$(call flat_expect_fail,$(call FLAT_TIMING_CASE,$(FLAT_SLOW)),^flat_timing: failed: func $(FLAT_SLOW): setup all WNS -[0-9.]+ ns,flat_timing: the 6-ns clock at $(FLAT_SLOW))
	$(call flat_expect_fail,$(call FLAT_TIMING_CASE,$(FLAT_TYPICAL)),^flat_timing: failed: func $(FLAT_TYPICAL): setup all WNS -[0-9.]+ ns,flat_timing: the 6-ns clock at $(FLAT_TYPICAL))

# Static IR drop of each level's whole sign-off run
IR_SPLIT_PIXEL_REPORT ?= $(BUILD)/signoff/spc_pixel/report.json
IR_SPLIT_TOP_REPORT ?= $(BUILD)/signoff/spc_top/report.json
IR_SPLIT = $(FLAT_PYTHON) scripts/check_ir_split.py --pixel-limit 1.0 --top-limit 2.0 --total-limit 3.0

check-ir-split:
	@$(IR_SPLIT) --pixel $(IR_SPLIT_PIXEL_REPORT) --top $(IR_SPLIT_TOP_REPORT)

# Reports written by hand in the sign-off report's form, the partition at 1.5%
IR_SPLIT_CASE = $(IR_SPLIT) --pixel tests/cases/ir_split/spc_pixel_report.json --top tests/cases/ir_split/spc_top_report.json

check-ir-split-cases:
	$(call flat_expect_fail,$(IR_SPLIT_CASE),^ir_split: failed: partition VPWR drop 1.500% is over its 1%,ir_split: the partition at 1.5%)

# Partition and SRAM rows, channels and partition utilization on the routed top.
# The partitions sit under the 30-um north band inside the 10-um core margin, and 5 um
# more is allowed for row snapping, so their north edge lies at most 45 um under the die edge.
# The utilization target and its tolerance are read from the partition's flow settings.
CHANNELS_TOP_DEF ?= $(FLAT_TOP_FINAL)/spc_top.def
CHANNELS = $(FLAT_PYTHON) scripts/check_channels.py --pixel-def $(FLAT_PIXEL_FINAL)/spc_pixel.def \
  --lef $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(FLAT_TOP_VIEWS)/$(FLAT_SRAM).lef $(FLAT_TOP_VIEWS)/spc_pixel.lef \
  --max-channel 25 --north-margin 45 --settings flow/spc_pixel/settings.tcl

check-channels:
	@$(CHANNELS) --def $(CHANNELS_TOP_DEF)

# A copy of the routed top DEF with u_pixel2 moved 10 um east
CHANNELS_CASE_DEF := $(FLAT_OUT)/cases/channels/spc_top.def

check-channels-cases:
	@mkdir -p $(dir $(CHANNELS_CASE_DEF))
	awk -v shift=10 -f tests/cases/channels/move_pixel2.awk $(CHANNELS_TOP_DEF) > $(CHANNELS_CASE_DEF)
	$(call flat_expect_fail,$(CHANNELS) --def $(CHANNELS_CASE_DEF),^channels: failed: channel u_pixel1 to u_pixel2 [0-9.]+ um is over 25,channels: u_pixel2 moved 10 um east)
