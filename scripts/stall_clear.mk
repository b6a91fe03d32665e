# STATUS.STALL clearing checker

STALL_CLEAR := $(BUILD)/stall_clear
STALL_CLEAR_PATCH := tests/cases/stall_clear/swap_priority.patch
STALL_CLEAR_SWAPPED := $(STALL_CLEAR)/swapped/src
STALL_CLEAR_TOP := spc_stall_clear_tb
STALL_CLEAR_BENCH := tests/metal/spc_stall_clear_pkg.sv tests/metal/spc_stall_clear_check.sv tests/metal/spc_stall_clear_tb.sv
STALL_CLEAR_MODELS := $(sort $(wildcard tb/models/*.sv))

# The design's files, and the extra bench's runs, as the sign-off configuration gives them
STALL_CLEAR_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/spc_top_metal.json"))["files"]))')
STALL_CLEAR_RUNS = python3 -c 'import tomllib; print("\n".join(run for bench in tomllib.load(open("signoff/spc_top_metal.toml", "rb"))["extra_bench"] if bench["top"] == "$(STALL_CLEAR_TOP)" for run in bench["plusargs"]))'

# Build as sign-off does, with unknown initial values made unique
STALL_CLEAR_FLAGS = $(filter-out --top-module spc_tb,$(VERILATOR_FLAGS)) --top-module $(STALL_CLEAR_TOP) \
  --x-initial unique --x-assign unique

.PHONY: check-stall-clear

# Copy the patched sources and make a clearing write win over a stall
$(STALL_CLEAR_SWAPPED)/patched.txt: $(METAL_SRC)/patched.txt $(STALL_CLEAR_PATCH)
	rm -rf $(STALL_CLEAR_SWAPPED)
	mkdir -p $(STALL_CLEAR_SWAPPED)
	cp -r $(METAL_SRC)/rtl $(STALL_CLEAR_SWAPPED)/
	patch -p1 --no-backup-if-mismatch -d $(STALL_CLEAR_SWAPPED) < $(STALL_CLEAR_PATCH)
	@if find $(STALL_CLEAR_SWAPPED) -name '*.rej' | grep -q .; then echo "stall_clear: the patch left rejects"; exit 1; fi
	echo "stall_clear: $(STALL_CLEAR_PATCH) applied" > $@

# Build the bench on the sources under $(1) into $(2)
define stall_clear_build
	@mkdir -p $(2)
	@echo "stall_clear: building the bench on $(1)"
	@$(PIN) $(VERILATOR) $(STALL_CLEAR_FLAGS) --Mdir $(2)/obj -o ../bench \
	  $(subst build/metal/src,$(1),$(STALL_CLEAR_RTL)) $(STALL_CLEAR_MODELS) $(STALL_CLEAR_BENCH) $(SIM_KIT_LIBS) \
	  > $(2)/build.log 2>&1 || { grep -m20 '%Error' $(2)/build.log; exit 1; }
endef

$(STALL_CLEAR)/patched/bench: $(METAL_SRC)/patched.txt $(STALL_CLEAR_BENCH) designs/spc_top_metal.json scripts/stall_clear.mk
	$(call stall_clear_build,$(METAL_SRC),$(@D))

$(STALL_CLEAR)/swapped/bench: $(STALL_CLEAR_SWAPPED)/patched.txt $(STALL_CLEAR_BENCH) designs/spc_top_metal.json scripts/stall_clear.mk
	$(call stall_clear_build,$(STALL_CLEAR_SWAPPED),$(@D))

# Every run on the swapped copy must stop at stall_wins, then every run on the patched sources must
# pass with the checker bound and its cover hit
check-stall-clear: $(STALL_CLEAR)/swapped/bench $(STALL_CLEAR)/patched/bench signoff/spc_top_metal.toml
	@rm -rf $(STALL_CLEAR)/swapped/runs $(STALL_CLEAR)/patched/runs
	@mkdir -p $(STALL_CLEAR)/swapped/runs $(STALL_CLEAR)/patched/runs
	@ulimit -c 0; status=0; runs=0; \
	while read -r args; do \
	  runs=$$((runs + 1)); \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  echo "stall_clear: swapped copy, $$args"; \
	  log=$(STALL_CLEAR)/swapped/runs/$$name.log; \
	  $(PIN) $(STALL_CLEAR)/swapped/bench +verilator+seed+1 $$args +period_ns=12 > $$log 2>&1; \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  if grep -q 'Assertion failed in .*u_stall_clear_check\.stall_wins' $$log && [ "$$last" != "BENCH PASS" ]; then \
	    echo "stall_clear: swapped copy failed as it must:"; grep -m2 -E 'stall_clear: phase|Assertion failed' $$log | sed 's/^/  /'; \
	  else \
	    echo "stall_clear: FAIL, the swapped copy did not fail stall_wins, last line: $$last"; status=1; \
	  fi; \
	done < <($(STALL_CLEAR_RUNS)); \
	if [ $$runs = 0 ]; then echo "stall_clear: FAIL, no run of $(STALL_CLEAR_TOP) in signoff/spc_top_metal.toml"; exit 1; fi; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  echo "stall_clear: patched sources, $$args"; \
	  log=$(STALL_CLEAR)/patched/runs/$$name.log; \
	  start=$$(date +%s%N); \
	  $(PIN) $(STALL_CLEAR)/patched/bench +verilator+seed+1 $$args +period_ns=12 > $$log 2>&1; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  last=$$(grep -v '^- ' $$log | tail -n 1); \
	  grep -E '^stall_clear: (phase|[0-9]+ cases)' $$log | sed 's/^stall_clear: /  /'; \
	  if [ "$$last" = "BENCH PASS" ] && ! grep -q 'Assertion failed' $$log && grep -qE 'cover stall_meets_clear hit [1-9]' $$log; then \
	    echo "stall_clear: pass in $$milliseconds ms"; \
	  else \
	    echo "stall_clear: FAIL on the patched sources: $$(grep -m1 -E 'BENCH FAIL|Assertion failed|no checker bound' $$log || echo "$$last")"; status=1; \
	  fi; \
	done < <($(STALL_CLEAR_RUNS)); \
	if [ $$status = 0 ]; then echo "check-stall-clear: PASS, logs in $(STALL_CLEAR)"; \
	else echo "check-stall-clear: FAIL, logs in $(STALL_CLEAR)"; fi; \
	exit $$status
