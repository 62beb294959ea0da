# One-lane part rxdm, release 1.4 (PART=1lane): a new layout of release 1.3's RTL, bench and model
# with the busy fix, spares placed before the clock tree, in release 1.0's outline and pins

PART_DIR := build/1lane
PART_SRC := $(PART_DIR)/src
PART_DESIGN := $(PART_DIR)/design.json
PART_PATCHES := eco/last_pair.patch eco/bench_gaps.patch eco/release_1_3.patch eco/busy.patch eco/release_1_4.patch \
  eco/release_1_4_bench.patch

RELEASE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RELEASE_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
PART_COPIED := design.json tb/README.rst $(RELEASE_RTL) $(RELEASE_BENCH) $(wildcard model/*.py)
RTL := $(addprefix $(PART_SRC)/,$(RELEASE_RTL))

SYNTH_DIR := $(PART_DIR)/synth
SYNTH_DEPS := $(PART_DESIGN)
SYNTH_STAMPED := $(PART_DESIGN) $(RTL)

# Patched copy of the release's files
$(PART_DIR)/source.inputs: $(PART_PATCHES) $(PART_COPIED) scripts/eco_design.py FORCE
	$(call stamp,$(PART_PATCHES) $(PART_COPIED) scripts/eco_design.py,)

$(PART_DESIGN): $(PART_DIR)/source.inputs
	rm -rf $(PART_SRC)
	mkdir -p $(PART_SRC)
	cp --parents $(PART_COPIED) $(PART_SRC)/
	for patch in $(PART_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(PART_SRC) < $$patch; done
	python3 scripts/eco_design.py $(PART_SRC) $@

.PHONY: part-source part-equiv part-picture part-checks part-signoff
part-source: $(PART_DESIGN)

# Spare groups with release 1.2's mix, planned on the placed design. The plan keeps every flop
# within 190 um of a group, 10 um inside the rule, because repair after the tree moves flops: at
# 200 um revision B's farthest flop went from 196.1 um at the plan to 202.6 um after routing.
SPARE_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
SPARE_REACH := 190

$(BUILD)/spare_plan.inputs: $(BUILD)/place.odb scripts/spare_plan.py FORCE
	$(call stamp,$(BUILD)/place.def scripts/spare_plan.py,$(SPARE_REACH))

$(BUILD)/spare_cells.tcl: $(BUILD)/spare_plan.inputs
	python3 scripts/spare_plan.py $(BUILD)/place.def --mix release_1_2 --reach $(SPARE_REACH) --lef $(SPARE_LEF) --tcl $@ --plan $(BUILD)/spare_plan.json

# Project checks on the release's RTL, bench and layouts
PART_CHECKS := build/checks/1lane
LAYOUT_A := build/rxdm_1lane
LAYOUT_B := build/rxdm_revb_1lane
SCAN_SPARES := $(BUILD)/spare_plan.json

PART_CHECK_VARS = RTL="$(RTL)" XCHECK_NETLIST=$(SYNTH_NETLIST) BENCH_FILES=$(PART_SRC)/tb/rxdm_tb.sv \
  PINS_A=$(LAYOUT_A)/final.def PINS_B=$(LAYOUT_B)/final.def \
  RULE_DESIGN=$(PART_DESIGN) RULE_RTL="$(RTL)" RULE_SRC=$(PART_SRC) RULE_CHECKS=$(PART_CHECKS)

# Equivalence of the routed netlist, spares and scan held off, with the release's RTL
part-equiv: $(SYNTH_NETLIST)
	@mkdir -p $(LOGS)
	$(call equiv_run,$(BUILD)/final.v,build/equiv/$(notdir $(BUILD)),$(SYNTH_DIR)/stages,$(LOGS)/equiv.log,$(PART_DESIGN))

part-picture:
	python3 scripts/spare_png.py $(BUILD)/final.def $(BUILD)/spares.png --plan $(BUILD)/spare_plan.json

part-checks:
	$(MAKE) PART=1lane REV=A $(PART_CHECK_VARS) floorplan-check floorplan-check-bad spare-check spare-check-bad \
	  scan-shift xcheck clock-report clock-report-bad pins read-check eco-rule-check eco-rule-check-bad part-equiv \
	  views-bad part-picture
	$(MAKE) PART=1lane REV=B $(PART_CHECK_VARS) floorplan-check spare-check scan-shift clock-report part-equiv

# Release 1.0's final layouts give the frozen outline, ports and pins. Their views are not needed.
part-signoff:
	$(MAKE) PART= REV=A build/rxdm/final.odb
	$(MAKE) PART= REV=B build/rxdm_revb/final.odb
	$(MAKE) PART=1lane REV=A views
	$(MAKE) PART=1lane REV=B views
	signoff run signoff/rxdm_1lane.toml -j $(SIGNOFF_JOBS)
	signoff run signoff/rxdm_revb_1lane.toml -j $(SIGNOFF_JOBS)
	$(MAKE) PART=1lane part-checks
