# Project checks of functional ECO 1 that run the simulator, on the patched copy of eco/eco.mk

# The LAST_PAIR rule, checked cycle by cycle by scripts/last_pair_check.sv bound into the patched
# RTL while the patched testbench runs. The collide run holds every colliding case and must hit
# each one, which +last_pair_cases asks of the checker. The slow-clock reset_host run is left out, because its LAST_PAIR traffic is that of
# reset_host.
ECO_CHECKS := build/checks/eco1
# Later releases run the same check on their own copy (make RULE_DESIGN=... RULE_RTL=... RULE_SRC=...).
RULE_DESIGN ?= $(ECO_DESIGN)
RULE_RTL ?= $(ECO_RTL)
RULE_SRC ?= $(ECO_SRC)
RULE_CHECKS ?= $(ECO_CHECKS)
RULE_CHECKER ?= scripts/last_pair_check.sv
ECO_RULE_RUNS := workload short robust_align edges errors host backpressure stall reset_core reset_host collide
ECO_DESIGN_KEY = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(RULE_DESIGN)"))$(1)))')
ECO_BENCH_FILES = $(call ECO_DESIGN_KEY,["bench"]["files"])
ECO_BENCH_TOP = $(shell python3 -c 'import json; print(json.load(open("$(RULE_DESIGN)"))["bench"]["top"])')

# $(call eco_rule_run,DESIGN_FILES,FOLDER,RUN)
eco_rule_run = { printf '%s\n' $(1) $(MODELS) $(ECO_BENCH_FILES) $(RULE_CHECKER) > $(2)/files.f && \
  $(GATE_SIM) -f $(2)/files.f --top $(ECO_BENCH_TOP) +test=$(3) $(BENCH_PLUSARGS) $$([ $(3) = collide ] && echo +last_pair_cases) \
  > $(2)/$(3).log 2>&1; }

.PHONY: eco-rule-check eco-rule-check-bad

eco-rule-check: $(RULE_DESIGN)
	@mkdir -p $(RULE_CHECKS)/rule_check
	for run in $(ECO_RULE_RUNS); do \
	  $(call eco_rule_run,$(RULE_RTL),$(RULE_CHECKS)/rule_check,$$run) || { tail -n 20 $(RULE_CHECKS)/rule_check/$$run.log; failed=1; }; \
	  sed -n "s/^LAST PAIR CHECK: /$$run: /p" $(RULE_CHECKS)/rule_check/$$run.log | grep . || failed=1; \
	done; exit $${failed:-0}

# The same check with the input stage's drain condition taken out of the boundary, so that a held
# value can take effect while a closed frame's last pair still waits for its tone-map codes.
ECO_RULE_BAD_FILE = $(RULE_SRC)/rtl/rxdm_input.sv
ECO_RULE_BAD_COPY = $(RULE_CHECKS)/rule_check_bad/rxdm_input.sv

eco-rule-check-bad: $(RULE_DESIGN)
	@mkdir -p $(RULE_CHECKS)/rule_check_bad
	sed -f tests/cases/bad_last_pair_drained.sed $(ECO_RULE_BAD_FILE) > $(ECO_RULE_BAD_COPY)
	! cmp -s $(ECO_RULE_BAD_FILE) $(ECO_RULE_BAD_COPY)
	! $(call eco_rule_run,$(patsubst $(ECO_RULE_BAD_FILE),$(ECO_RULE_BAD_COPY),$(RULE_RTL)),$(RULE_CHECKS)/rule_check_bad,collide)
	grep -m 3 'LAST PAIR CHECK FAIL: LAST_PAIR is' $(RULE_CHECKS)/rule_check_bad/collide.log
