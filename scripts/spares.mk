# Spare cells of a routed layout against their plan

# The plan comes from the release that placed the spares, so a metal-only change on release 1.2
# reads it from that build, and its map lists the spares that it took.
SPARE_PLAN_DIR ?= $(if $(filter metal1,$(ECO)),$(BASE)_spare,$(BUILD))
SPARE_DEF ?= $(BUILD)/final.def
SPARE_PLAN ?= $(SPARE_PLAN_DIR)/spare_plan.json
SPARE_CHAINS ?= $(BUILD)/scan_chains.json
SPARE_MAP ?= $(if $(filter metal1,$(ECO)),$(BUILD)/spare_map.json)
SCAN_SPARES ?= $(if $(filter spare metal1,$(ECO)),$(SPARE_PLAN))
SPARE_CHECK = python3 scripts/check_spares.py --plan $(SPARE_PLAN) --chains $(SPARE_CHAINS) $(if $(SPARE_MAP),--map $(SPARE_MAP))

.PHONY: spare-check spare-check-bad
spare-check:
	$(SPARE_CHECK) $(SPARE_DEF)

# The same check on two broken copies of the DEF: a spare input moved off its tie, a spare moved
# into the keep-out
SPARE_BAD ?= build/checks/$(notdir $(BUILD))/spares_bad

spare-check-bad:
	@mkdir -p $(SPARE_BAD)
	sed -f tests/cases/bad_spare_input.sed $(SPARE_DEF) > $(SPARE_BAD)/input.def
	! cmp -s $(SPARE_DEF) $(SPARE_BAD)/input.def
	! $(SPARE_CHECK) $(SPARE_BAD)/input.def > $(SPARE_BAD)/input.txt
	grep '^FAIL 1 unused spare inputs off the ties of their group: spare_g00_inv_0/A on test_mode' $(SPARE_BAD)/input.txt
	sed -f tests/cases/bad_spare_keepout.sed $(SPARE_DEF) > $(SPARE_BAD)/keepout.def
	! cmp -s $(SPARE_DEF) $(SPARE_BAD)/keepout.def
	! $(SPARE_CHECK) $(SPARE_BAD)/keepout.def > $(SPARE_BAD)/keepout.txt
	grep '^FAIL 1 spares in the placement keep-out: spare_g00_inv_1' $(SPARE_BAD)/keepout.txt
