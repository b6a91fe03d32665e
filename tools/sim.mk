# Simulation of the top-level testbench spc_tb

SIM_DIR := $(BUILD)/sim
SIM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIM_RTL = rtl/spc_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/pixel/*.sv)) \
          $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard tb/models/*.sv))
SIM_TB := tb/spc_bench_if.sv tb/spc_tb_pkg.sv tb/spc_tests_pkg.sv tb/spc_port_checks.sv tb/spc_tb.sv \
          tests/gating/spc_gate_probe.sv tests/gating/spc_pixel_gating.sv tests/gating/spc_top_gating.sv
SIM_RUNS := workload stalls registers bands validation order saturation reset_core reset_register reset_both \
            random-1 random-2
TEST ?= workload
SEED ?= 1
START_SEED ?= 7

VERILATOR ?= verilator
POPPY ?= poppy
VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= \
                   --top-module spc_tb -j $(THREADS)
SIM_KIT_LIBS := -v $(SIM_KIT)/primitives.v -v $(SIM_KIT)/sky130_fd_sc_hd.v
POPPY_FLAGS := --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --top spc_tb --threads 1

# Run every entry of SIM_RUNS (random-N is the random run with seed N) with the command in $(1), logs in $(2)
define sim_run_all
	@mkdir -p $(2)
	@failed=0; \
	for run in $(SIM_RUNS); do \
	  case $$run in random-*) args="+test=random +seed=$${run#random-}" ;; *) args="+test=$$run" ;; esac; \
	  start=$$(date +%s%N); \
	  $(1) $$args +period_ns=12 > $(2)/$$run.log 2>&1; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- \|^poppy: ' $(2)/$$run.log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ]; then \
	    printf 'sim: %-16s pass %7d ms\n' $$run $$milliseconds; \
	  else \
	    failed=1; \
	    printf 'sim: %-16s FAIL %7d ms  %s\n' $$run $$milliseconds "$$(grep -m1 'BENCH FAIL' $(2)/$$run.log || echo "$$last")"; \
	  fi; \
	done; \
	exit $$failed
endef

.PHONY: sim-verilator sim-verilator-build sim-verilator-random sim sim-all sim-random-start

$(SIM_DIR)/verilator/Vspc_tb: $(SIM_RTL) $(SIM_TB) tools/sim.mk
	@mkdir -p $(@D)
	@echo "sim: building the bench in Verilator"
	@$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(@D)/obj -o ../Vspc_tb $(SIM_RTL) $(SIM_TB) $(SIM_KIT_LIBS) \
	  > $(@D)/build.log 2>&1 || (grep -m20 '%Error' $(@D)/build.log; exit 1)

$(SIM_DIR)/verilator-random/Vspc_tb: $(SIM_RTL) $(SIM_TB) tools/sim.mk
	@mkdir -p $(@D)
	@echo "sim: building the bench in Verilator with unique initial values"
	@$(VERILATOR) $(VERILATOR_FLAGS) --x-initial unique --x-assign unique --Mdir $(@D)/obj -o ../Vspc_tb \
	  $(SIM_RTL) $(SIM_TB) $(SIM_KIT_LIBS) > $(@D)/build.log 2>&1 || (grep -m20 '%Error' $(@D)/build.log; exit 1)

sim-verilator-build: $(SIM_DIR)/verilator/Vspc_tb

# Every run as sign-off runs it
sim-verilator: $(SIM_DIR)/verilator/Vspc_tb
	$(call sim_run_all,$(SIM_DIR)/verilator/Vspc_tb,$(SIM_DIR)/verilator/runs)

# Every run from random register and memory contents
sim-verilator-random: $(SIM_DIR)/verilator-random/Vspc_tb
	$(call sim_run_all,$(SIM_DIR)/verilator-random/Vspc_tb +verilator+rand+reset+2 +verilator+seed+$(START_SEED),$(SIM_DIR)/verilator-random/runs)

$(SIM_DIR)/poppy/files.f: $(SIM_RTL) $(SIM_TB) tools/sim.mk
	@mkdir -p $(@D)
	@printf '%s\n' $(SIM_RTL) $(SIM_TB) $(SIM_KIT_LIBS) > $@

# One run in the project's simulator, for example make sim TEST=random SEED=3
sim: $(SIM_DIR)/poppy/files.f
	$(POPPY) sim -f $< $(POPPY_FLAGS) --seed $(SEED) $(if $(filter random,$(TEST)),+test=random +seed=$(SEED),+test=$(TEST)) \
	  +period_ns=12 2>&1 | tee $(SIM_DIR)/poppy/$(TEST).log
	@test "$$(grep -v '^- \|^poppy: ' $(SIM_DIR)/poppy/$(TEST).log | tail -n 1)" = "BENCH PASS"

sim-all: $(SIM_DIR)/poppy/files.f
	$(call sim_run_all,$(POPPY) sim -f $< $(POPPY_FLAGS) --seed $(SEED),$(SIM_DIR)/poppy/runs)

# Every run with spc_top started from random two-state contents
sim-random-start: $(SIM_DIR)/poppy/files.f
	$(call sim_run_all,$(POPPY) sim -f $< $(POPPY_FLAGS) --seed $(SEED) --two-state=random:$(START_SEED) \
	  --two-state-module spc_top,$(SIM_DIR)/poppy/random-start)
