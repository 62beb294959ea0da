# Nairobi-RXDM build, revision A by default (make REV=B for revision B)

include tools/tools.mk

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

REV ?= A
ifeq ($(filter A B,$(REV)),)
  $(error REV must be A or B)
endif

# PART=2lane builds the two-lane part, rxdm_2lane, from its own patched copy of the release 1.3
# sources (two_lane/two_lane.mk), PART=2lane_power its release 2.1 and PART=2lane_fast its
# release 3.0, the 133.3 MHz grade. PART=1lane builds release 1.4 of the one-lane part as a new
# layout with spares (one_lane/one_lane.mk). Without PART, release 1.0 of rxdm is built.
PART ?=
ifeq ($(filter-out 1lane,$(PART)),)
  TOP := rxdm
else ifneq ($(filter 2lane 2lane_power 2lane_fast,$(PART)),)
  TOP := rxdm_2lane
else
  $(error PART must be empty, 1lane, 2lane, 2lane_power or 2lane_fast)
endif
BUILD := build/$(TOP)$(if $(filter B,$(REV)),_revb)$(if $(filter 2lane_power,$(PART)),_power)$(if $(filter 2lane_fast,$(PART)),_fast)$(if $(filter 1lane,$(PART)),_1lane)
CONFIG := signoff/$(notdir $(BUILD)).toml

# Each later release starts from revision REV's routed database of the one before: the
# functional ECO (make ECO=eco1, release 1.1), the spare cells (ECO=spare, release 1.2) and the
# metal-only ECO (ECO=metal1, release 1.3).
ECO ?=
BASE := $(BUILD)
ifneq ($(filter eco1 spare metal1,$(ECO)),)
  ifneq ($(PART),)
    $(error ECO applies to the one-lane part only)
  endif
  BUILD := $(BASE)_$(ECO)
  CONFIG := signoff/$(notdir $(BUILD)).toml
else ifneq ($(ECO),)
  $(error ECO must be empty, eco1, spare or metal1)
endif

# Constraints by mode. The mode files take clk_core's period and the bounds that follow from it
# from a clock grade's variable set; the 133.3 MHz grade's entry files read its own set first.
ifeq ($(PART),2lane_fast)
FUNC_SDC := constraints/rxdm_fast_func.sdc
SHIFT_SDC := constraints/rxdm_fast_shift.sdc
SDC_SOURCES := constraints/grade_133mhz.tcl constraints/rxdm_func.sdc constraints/rxdm_shift.sdc
else
FUNC_SDC := constraints/rxdm_func.sdc
SHIFT_SDC := constraints/rxdm_shift.sdc
SDC_SOURCES := constraints/grade_117mhz.tcl
endif
SIGNOFF_JOBS := 8

ifeq ($(PART),)
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_DIR := build/synth
SYNTH_DEPS := design.json $(RTL)
SYNTH_STAMPED := $(SYNTH_DEPS)
else ifeq ($(PART),1lane)
include one_lane/one_lane.mk
else
include two_lane/two_lane.mk
endif
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
LOGS := $(BUILD)/logs

# Each stage reads the previous stage's database and saves its own in $(BUILD).
export REVISION := $(REV)
export DESIGN_TOP := $(TOP)
export BUILD_DIR := $(CURDIR)/$(BUILD)
export SDC_FUNC := $(CURDIR)/$(FUNC_SDC)
export SDC_SHIFT := $(CURDIR)/$(SHIFT_SDC)
export THREADS := $(PNR_THREADS)
export NETLIST := $(CURDIR)/$(SYNTH_NETLIST)

.PHONY: all synth floorplan pdn place cts route eco final views extra-drc signoff signoff-1lane signoff-2lane signoff-2lane-power signoff-2lane-fast release-signoff floorplan-check floorplan-check-bad bench early ci equiv clean FORCE
all: final

# Content stamps
# A stage is redone when the content of its inputs changes, not their dates. The stamp file holds
# the inputs' hashes and the tool's version, and is rewritten only when these differ.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo "$(2)"; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
$(SYNTH_DIR)/synth.inputs: $(SYNTH_DEPS) $(FUNC_SDC) $(SDC_SOURCES) tools/synth.tcl FORCE
	$(call stamp,$(SYNTH_STAMPED) $(FUNC_SDC) $(SDC_SOURCES) tools/synth.tcl,$(SYNTH_VERSION))

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.inputs
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports
	mkdir -p $(SYNTH_DIR)/stages $(SYNTH_DIR)/reports
	$(call synth_run,$@,$(SYNTH_DIR)/stages,$(SYNTH_DIR)/reports,$(FUNC_SDC),$(RTL),$(SYNTH_DIR)/synth.log)
	cat $(SYNTH_DIR)/reports/summary.txt

synth: $(SYNTH_NETLIST)

# Layout stages
FLOW_COMMON := flow/config.tcl $(FUNC_SDC) $(SHIFT_SDC) $(SDC_SOURCES) $(if $(filter 2lane%,$(PART)),flow/rxdm_2lane.tcl)

# Settings of a later release of the part, read after the part's own; those of release 3.0 read
# release 2.1's first.
ifeq ($(PART),2lane_power)
FLOW_COMMON += flow/rxdm_2lane_power.tcl
export PART_SETTINGS := $(CURDIR)/flow/rxdm_2lane_power.tcl
else ifeq ($(PART),2lane_fast)
FLOW_COMMON += flow/rxdm_2lane_power.tcl flow/rxdm_2lane_fast.tcl
export PART_SETTINGS := $(CURDIR)/flow/rxdm_2lane_fast.tcl
else ifeq ($(PART),1lane)
FLOW_COMMON += flow/rxdm_1lane.tcl
export PART_SETTINGS := $(CURDIR)/flow/rxdm_1lane.tcl
else
unexport PART_SETTINGS
endif

# $(call stage,NAME,INPUTS)
define stage
$(BUILD)/$(1).inputs: $(2) $(FLOW_COMMON) flow/$(1).tcl FORCE
	$$(call stamp,$(2) $(FLOW_COMMON) flow/$(1).tcl,$$(PNR_VERSION))

$(BUILD)/$(1).odb: $(BUILD)/$(1).inputs
	@mkdir -p $(LOGS)
	$$(call pnr_run,flow/$(1).tcl,$(LOGS)/$(1).log)

$(1): $(BUILD)/$(1).odb
endef

ifeq ($(ECO),)
$(eval $(call stage,floorplan,$(SYNTH_NETLIST) flow/scan.tcl))
$(eval $(call stage,pdn,$(BUILD)/floorplan.odb))
$(eval $(call stage,place,$(BUILD)/pdn.odb flow/scan.tcl))
ifeq ($(PART),)
$(eval $(call stage,cts,$(BUILD)/place.odb))
else
$(eval $(call stage,spares,$(BUILD)/place.odb $(BUILD)/spare_cells.tcl flow/spare_cells.tcl))
$(eval $(call stage,cts,$(BUILD)/spares.odb))
endif
$(eval $(call stage,route,$(BUILD)/cts.odb))
$(eval $(call stage,eco,$(BUILD)/route.odb))
endif
$(eval $(call stage,final,$(BUILD)/eco.odb scripts/merge_gds.py scripts/layout_png.py scripts/abstract_keepout.py flow/def_extract.tcl scripts/def_wire_order.py))

# Hand-off views and their check
include flow/views.mk

# Functional ECO
include eco/eco.mk eco/spare.mk eco/metal1.mk

final: views

# Sign-off of both revisions, with the project's own checks
include tools/checks.mk scripts/checks.mk tools/eco_checks.mk scripts/masks.mk scripts/spares.mk scripts/power.mk scripts/size.mk

# Revision A's layout of the same release, whose pins revision B keeps
REFERENCE_DEF := $(if $(filter 2lane_fast,$(PART)),build/rxdm_2lane_fast/final.def,$(if $(filter 1lane,$(PART)),build/rxdm_1lane/final.def,build/$(TOP)$(if $(ECO),_$(ECO))/final.def))

floorplan-check:
	python3 scripts/check_floorplan.py --revision $(REV) --chains $(BUILD)/scan_chains.json \
	  $(if $(or $(filter spare metal1,$(ECO)),$(PART)),--spares $(SPARE_PLAN)) \
	  $(if $(filter B,$(REV)),--reference $(REFERENCE_DEF)) $(BUILD)/final.def

# The same check on the final DEF with the keep-out's Metal3 blockage taken out
FLOORPLAN_BAD := build/checks/$(notdir $(BUILD))/floorplan_bad

floorplan-check-bad:
	@mkdir -p $(FLOORPLAN_BAD)
	sed -f tests/cases/bad_floorplan_keepout.sed $(BUILD)/final.def > $(FLOORPLAN_BAD)/final.def
	! cmp -s $(BUILD)/final.def $(FLOORPLAN_BAD)/final.def
	! python3 scripts/check_floorplan.py --revision $(REV) --chains $(BUILD)/scan_chains.json \
	  $(if $(filter B,$(REV)),--reference $(REFERENCE_DEF)) $(FLOORPLAN_BAD)/final.def > $(FLOORPLAN_BAD)/result.txt
	grep '^MISS  routing blockage on Metal3 over the keep-out' $(FLOORPLAN_BAD)/result.txt

# The kit's extra DRC rules, which routine sign-off leaves out, on a copy of the configuration
# without that setting. They run on one core for two hours or more.
EXTRA_DRC := build/extra_drc

extra-drc:
	@mkdir -p $(EXTRA_DRC)
	sed '/^extra_rules = false$$/d' $(CONFIG) > $(EXTRA_DRC)/$(notdir $(CONFIG))
	! grep -q extra_rules $(EXTRA_DRC)/$(notdir $(CONFIG))
	signoff run $(EXTRA_DRC)/$(notdir $(CONFIG)) --only drc --out $(EXTRA_DRC)/out_$(notdir $(BUILD)) -j 1

# Release 1.4 of the one-lane part and the two-lane part
signoff:
	$(MAKE) signoff-1lane
	$(MAKE) signoff-2lane
	$(MAKE) signoff-2lane-power
	$(MAKE) signoff-2lane-fast

signoff-1lane:
	$(MAKE) PART=1lane part-signoff

signoff-2lane:
	$(MAKE) PART=2lane part-signoff

signoff-2lane-power:
	$(MAKE) PART=2lane_power part-signoff

signoff-2lane-fast:
	$(MAKE) PART=2lane_fast part-signoff

# Releases 1.0 to 1.3 of the one-lane part, each on its own: release 1.0, then the functional ECO
# on its databases (eco-signoff, 1.1), the spare cells (spare-signoff, 1.2) and the metal-only
# change on them (metal1-signoff, 1.3)
release-signoff:
	$(MAKE) REV=A views
	$(MAKE) REV=B views
	signoff run signoff/rxdm.toml -j $(SIGNOFF_JOBS)
	signoff run signoff/rxdm_revb.toml -j $(SIGNOFF_JOBS)
	$(MAKE) REV=A floorplan-check floorplan-check-bad views-bad own-checks
	$(MAKE) REV=B floorplan-check floorplan-check-bad scan-shift clock-report

bench:
	signoff run signoff/rxdm.toml --only lock,design,bench --out build/signoff/bench -j $(SIGNOFF_JOBS)

# Early checks of the constraints on the placed design
early: $(BUILD)/place.odb
	signoff run $(CONFIG) --early $(BUILD)/place.def -j $(SIGNOFF_JOBS)

# Equivalence of the placed netlist, with scan chains stitched, against the RTL
equiv: $(BUILD)/place.odb
	@mkdir -p $(LOGS)
ifeq ($(PART),)
	$(call equiv_run,$(BUILD)/place.v,build/equiv/$(REV),$(SYNTH_DIR)/stages,$(LOGS)/equiv.log)
else ifeq ($(PART),1lane)
	$(call equiv_run,$(BUILD)/place.v,build/equiv/$(notdir $(BUILD))_place,$(SYNTH_DIR)/stages,$(LOGS)/equiv.log,$(PART_DESIGN))
else
	$(MAKE) part-synth-equiv
	$(call equiv_golden_run,$(BUILD)/place.v,build/equiv/$(notdir $(BUILD))_place,$(SYNTH_NETLIST),$(LOGS)/equiv.log,$(PART_DESIGN))
endif

# Continuous integration, through global placement of revision A
ci:
	$(MAKE) PART=1lane part-source
	signoff run signoff/rxdm_1lane.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_1lane -j $(SIGNOFF_JOBS)
	$(MAKE) PART=1lane REV=A place equiv early
	python3 scripts/check_floorplan.py --revision A --chains build/rxdm_1lane/scan_chains.json build/rxdm_1lane/place.def
	$(MAKE) PART=2lane part-source
	signoff run signoff/rxdm_2lane.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_2lane -j $(SIGNOFF_JOBS)
	$(MAKE) PART=2lane REV=A place equiv early
	DESIGN_TOP=rxdm_2lane python3 scripts/check_floorplan.py --revision A --chains build/rxdm_2lane/scan_chains.json \
	  build/rxdm_2lane/place.def
	$(MAKE) PART=2lane_power part-source
	signoff run signoff/rxdm_2lane_power.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_2lane_power \
	  -j $(SIGNOFF_JOBS)
	$(MAKE) PART=2lane_fast part-source
	signoff run signoff/rxdm_2lane_fast.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_2lane_fast \
	  -j $(SIGNOFF_JOBS)

clean:
	rm -rf $(SYNTH_DIR) $(BUILD) build/equiv build/signoff build/eco1 build/spare build/metal1

FORCE:
