# Clock branches across both levels

include flow/common/kit.mk

CLOCKS := $(BUILD)/clocks
CLOCK_THREADS ?= 2
CLOCK_PYTHON = PYTHONDONTWRITEBYTECODE=1 python3

.PHONY: check-clock-branches check-clock-branches-cases

# Final layouts of both levels, as their flows leave them
CLOCK_PIXEL_FINAL ?= $(BUILD)/spc_pixel/final
CLOCK_TOP_FINAL ?= $(BUILD)/spc_top/final
CLOCK_TOP_VIEWS ?= $(BUILD)/spc_top/views
CLOCK_SRAM := sky130_sram_1kbyte_1rw1r_32x256_8
CLOCK_SLOW := ss_100C_1v60
CLOCK_FAST := ff_n40C_1v95

# Branches that must each hold registers
CLOCK_PIXEL_GATES := u_gate_always u_gate_timestamp u_gate_readout u_gate_config
CLOCK_TOP_UNITS := u_correction u_builder u_fifo u_control u_mask_store u_sequencer u_validation u_register_port \
  u_gate_always

# One session per corner, run one after the other within the thread budget.
# The SRAM has a typical view only, which stands in at both corners with the SDC's SRAM derates.
CLOCK_BRANCHES = $(CLOCK_PYTHON) scripts/clock_branches.py --pnr '$(PNR)' --jobs 1 --threads $(CLOCK_THREADS) \
  --lef $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(CLOCK_TOP_VIEWS)/$(CLOCK_SRAM).lef \
  --lib $(CLOCK_SLOW)=$(KIT_SLOW_LIB) --lib $(CLOCK_SLOW)=$(CLOCK_TOP_VIEWS)/$(CLOCK_SRAM).lib \
  --lib $(CLOCK_FAST)=$(KIT_FAST_LIB) --lib $(CLOCK_FAST)=$(CLOCK_TOP_VIEWS)/$(CLOCK_SRAM).lib \
  --top-netlist $(CLOCK_TOP_FINAL)/spc_top.v --pixel-netlist $(CLOCK_PIXEL_FINAL)/spc_pixel.v \
  --top-spef '$(CLOCK_TOP_FINAL)/spc_top_{corner}.spef' --pixel-spef '$(CLOCK_PIXEL_FINAL)/spc_pixel_{corner}.spef' \
  --clock clk --gate-cell 'sky130_fd_sc_hd__sdlclkp_*' --gate-output $(KIT_CLOCK_GATE_OUTPUT) --macro-cell $(CLOCK_SRAM) \
  --pixel-gates $(CLOCK_PIXEL_GATES) --top-units $(CLOCK_TOP_UNITS) --boundary ctl_ sts_ mask_ res_ cfg_ \
  --limit 0.300 --plan 0.100 --unmatched '$(PNR_UNMATCHED)'

check-clock-branches:
	@$(CLOCK_BRANCHES) --mode func --sdc constraints/spc_top_func.sdc --corners $(CLOCK_SLOW) $(CLOCK_FAST) \
	  --out $(CLOCKS)/runs --report $(CLOCKS)/report.txt

# The functional SDC with 0.5 ns more on the clock net into u_pixel2.
# It runs at the fast corner, where the routed design itself lies within the limit.
CLOCK_BRANCHES_CASE = $(CLOCK_BRANCHES) --mode func --sdc tests/cases/clock_branches/spc_top_func_pixel2_late.sdc \
  --corners $(CLOCK_FAST) --out $(CLOCKS)/cases/pixel2_late --report $(CLOCKS)/cases/pixel2_late/report.txt
CLOCK_BRANCHES_CASE_FAULT := ^clock_branches: failed: func $(CLOCK_FAST): boundary of all copies: u_pixel2/[^ ]+ lies 0\.[3-9][0-9]* ns

check-clock-branches-cases:
	@found=$$($(CLOCK_BRANCHES_CASE) 2>&1); echo "$$found"; \
	if echo "$$found" | grep -Eq '$(CLOCK_BRANCHES_CASE_FAULT)'; then echo "clock_branches: u_pixel2 0.5 ns late fails as it must"; \
	else echo "clock_branches: u_pixel2 0.5 ns late was not caught"; exit 1; fi
