# Release 1.2: spare cells in the routed databases of release 1.1

# $(call patched_source,NAME,PATCHES): a copy of the release's RTL, bench and model in
# build/NAME/src with the patches applied in order, and its design description
define patched_source
build/$(1)/source.inputs: $(2) $$(ECO_COPIED) scripts/eco_design.py FORCE
	$$(call stamp,$(2) $$(ECO_COPIED) scripts/eco_design.py,)

build/$(1)/design.json: build/$(1)/source.inputs
	rm -rf build/$(1)/src
	mkdir -p build/$(1)/src
	cp --parents $$(ECO_COPIED) build/$(1)/src/
	for patch in $(2); do patch -p1 --no-backup-if-mismatch -s -d build/$(1)/src < $$$$patch; done
	python3 scripts/eco_design.py build/$(1)/src $$@
endef

# The RTL is release 1.1's. The bench adds the runs that 1.1 left out.
SPARE_PATCHES := eco/last_pair.patch eco/bench_gaps.patch
SPARE_DESIGN := build/spare/design.json
$(eval $(call patched_source,spare,$(SPARE_PATCHES)))

.PHONY: spare-source
spare-source: $(SPARE_DESIGN)

ifeq ($(ECO),spare)
SPARE_BASE := $(BASE)_eco1
SPARE_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

# Release 1.1's layout is built first.
$(SPARE_BASE)/eco.odb $(SPARE_BASE)/eco.def $(SPARE_BASE)/scan_chains.json &: FORCE
	$(MAKE) --no-print-directory REV=$(REV) ECO=eco1 eco

# Group places and cells, found from the layout's rows, flops and keep-out
$(BUILD)/spare_plan.inputs: $(SPARE_BASE)/eco.def scripts/spare_plan.py FORCE
	$(call stamp,$(SPARE_BASE)/eco.def scripts/spare_plan.py,)

$(BUILD)/spare_cells.tcl: $(BUILD)/spare_plan.inputs
	python3 scripts/spare_plan.py $(SPARE_BASE)/eco.def --lef $(SPARE_LEF) --tcl $@ --plan $(BUILD)/spare_plan.json

$(BUILD)/eco.inputs: $(BUILD)/spare_cells.tcl $(SPARE_BASE)/eco.odb $(ECO_STAGE_COMMON) flow/spare.tcl flow/spare_cells.tcl FORCE
	$(call stamp,$(BUILD)/spare_cells.tcl $(SPARE_BASE)/eco.odb $(ECO_STAGE_COMMON) flow/spare.tcl flow/spare_cells.tcl,$(PNR_VERSION))

# Sign-off reads the release's design description even for its extraction of the views.
$(BUILD)/eco.odb: $(BUILD)/eco.inputs | $(SPARE_DESIGN)
	@mkdir -p $(LOGS)
	export ECO_BASE_DIR=$(CURDIR)/$(SPARE_BASE); $(call pnr_run,flow/spare.tcl,$(LOGS)/spare.log)

# Spares join no scan chain.
$(BUILD)/scan_chains.json: $(SPARE_BASE)/scan_chains.json
	cp $< $@

# The checks of release 1.2 read the chain order from the build folder, so the views bring it.
.PHONY: eco spare-equiv
eco: $(BUILD)/eco.odb $(BUILD)/scan_chains.json
views final: | $(BUILD)/scan_chains.json

# Equivalence of the routed netlist, spares and scan held off, against release 1.1's RTL
spare-equiv:
	@mkdir -p $(LOGS)
	$(call equiv_run,$(BUILD)/final.v,build/equiv/$(notdir $(BUILD)),$(ECO_SYNTH_DIR)/stages,$(LOGS)/equiv.log,$(SPARE_DESIGN))
endif

# Sign-off of both revisions with spares, with the project's own checks. The RTL is release 1.1's.
SPARE_CHECK_VARS = RTL="$(ECO_RTL)" XCHECK_NETLIST=$(ECO_SYNTH) BENCH_FILES=build/spare/src/tb/rxdm_tb.sv \
  PINS_A=build/rxdm_spare/final.def PINS_B=build/rxdm_revb_spare/final.def \
  RULE_DESIGN=$(SPARE_DESIGN) RULE_RTL="$(addprefix build/spare/src/,$(ECO_RELEASE_RTL))" RULE_SRC=build/spare/src \
  RULE_CHECKS=build/checks/spare

.PHONY: spare-signoff
spare-signoff:
	$(MAKE) REV=A ECO=spare views
	$(MAKE) REV=B ECO=spare views
	signoff run signoff/rxdm_spare.toml -j $(SIGNOFF_JOBS)
	signoff run signoff/rxdm_revb_spare.toml -j $(SIGNOFF_JOBS)
	$(MAKE) REV=A ECO=spare $(SPARE_CHECK_VARS) floorplan-check spare-check spare-check-bad scan-shift clock-report pins \
	  read-check eco-rule-check spare-equiv
	$(MAKE) REV=B ECO=spare $(SPARE_CHECK_VARS) floorplan-check spare-check scan-shift clock-report spare-equiv
