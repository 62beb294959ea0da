# Release 1.3: a metal-only change on the spare cells of release 1.2

METAL_PATCHES := $(SPARE_PATCHES) eco/release_1_3.patch
METAL_DIR := build/metal1
METAL_DESIGN := $(METAL_DIR)/design.json
METAL_RTL = $(addprefix $(METAL_DIR)/src/,$(ECO_RELEASE_RTL))
$(eval $(call patched_source,metal1,$(METAL_PATCHES)))

.PHONY: metal1-source metal1-synth metal1-change
metal1-source: $(METAL_DESIGN)

# The release's synthesis of the 1.3 RTL, which equivalence compares the layout with
METAL_SYNTH_DIR := $(METAL_DIR)/synth
METAL_SYNTH := $(METAL_SYNTH_DIR)/$(TOP).v

$(METAL_SYNTH_DIR)/synth.inputs: $(METAL_DESIGN) $(FUNC_SDC) $(SDC_SOURCES) tools/synth.tcl FORCE
	$(call stamp,$(METAL_RTL) $(FUNC_SDC) $(SDC_SOURCES) tools/synth.tcl,$(SYNTH_VERSION))

$(METAL_SYNTH): $(METAL_SYNTH_DIR)/synth.inputs
	rm -rf $(METAL_SYNTH_DIR)/stages $(METAL_SYNTH_DIR)/reports
	mkdir -p $(METAL_SYNTH_DIR)/stages $(METAL_SYNTH_DIR)/reports
	$(call synth_run,$@,$(METAL_SYNTH_DIR)/stages,$(METAL_SYNTH_DIR)/reports,$(FUNC_SDC),$(METAL_RTL),$(METAL_SYNTH_DIR)/synth.log)
	cat $(METAL_SYNTH_DIR)/reports/summary.txt

metal1-synth: $(METAL_SYNTH)

# The change as gates of the spares' types (eco/metal1_change.sv)
METAL_CHANGE := $(METAL_DIR)/change.v
METAL_CHANGE_INPUTS := eco/metal1_change.sv tools/spare_synth.tcl scripts/spare_plan.py

$(METAL_DIR)/change.inputs: $(METAL_CHANGE_INPUTS) FORCE
	$(call stamp,$(METAL_CHANGE_INPUTS),$(SYNTH_VERSION))

$(METAL_CHANGE): $(METAL_DIR)/change.inputs
	$(call spare_synth_run,$@,rxdm_metal1_change,$(shell python3 scripts/spare_plan.py --types),eco/metal1_change.sv,$(METAL_DIR)/change.log)

metal1-change: $(METAL_CHANGE)

ifeq ($(ECO),metal1)
METAL_BASE := $(BASE)_spare

# Release 1.2's layout is built first.
$(METAL_BASE)/eco.odb $(METAL_BASE)/final.v $(METAL_BASE)/eco.def $(METAL_BASE)/scan_chains.json $(METAL_BASE)/spare_plan.json \
  $(METAL_BASE)/rxdm_slow.spef &: FORCE
	$(MAKE) --no-print-directory REV=$(REV) ECO=spare eco $(METAL_BASE)/final.odb $(METAL_BASE)/rxdm_slow.spef

# Setup slack of every net of release 1.2, on sign-off's extraction of it
$(BUILD)/base_slack.inputs: $(METAL_BASE)/eco.odb $(METAL_BASE)/rxdm_slow.spef $(ECO_STAGE_COMMON) flow/metal_slack.tcl FORCE
	$(call stamp,$(METAL_BASE)/eco.odb $(METAL_BASE)/rxdm_slow.spef $(ECO_STAGE_COMMON) flow/metal_slack.tcl,$(PNR_VERSION))

$(BUILD)/base_slack.tsv: $(BUILD)/base_slack.inputs
	@mkdir -p $(LOGS)
	export ECO_BASE_DIR=$(CURDIR)/$(METAL_BASE); $(call pnr_run,flow/metal_slack.tcl,$(LOGS)/base_slack.log)

# The change spliced into the layout's own netlist, then mapped onto free spares near its logic
METAL_SPLICE_INPUTS = $(METAL_CHANGE) eco/metal1_change.json $(METAL_BASE)/final.v scripts/eco_splice.py

$(BUILD)/splice.inputs: $(METAL_SPLICE_INPUTS) FORCE
	$(call stamp,$(METAL_SPLICE_INPUTS),)

$(BUILD)/spliced.v: $(BUILD)/splice.inputs
	python3 scripts/eco_splice.py --old $(METAL_BASE)/final.v --change $(METAL_CHANGE) --map eco/metal1_change.json \
	  --prefix metal1 --out $@

METAL_PATCH_INPUTS = $(BUILD)/spliced.v $(METAL_BASE)/eco.def $(METAL_BASE)/scan_chains.json $(METAL_BASE)/spare_plan.json \
  $(BUILD)/base_slack.tsv scripts/eco_patch.py

$(BUILD)/patch_script.inputs: $(METAL_PATCH_INPUTS) FORCE
	$(call stamp,$(METAL_PATCH_INPUTS),)

$(BUILD)/patch.tcl: $(BUILD)/patch_script.inputs
	rm -rf $(BUILD)/patch_proof
	mkdir -p $(BUILD)/patch_proof
	python3 scripts/eco_patch.py --old $(METAL_BASE)/final.v --new $(BUILD)/spliced.v --def $(METAL_BASE)/eco.def \
	  --chains $(METAL_BASE)/scan_chains.json --lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) --prefix $(ECO) \
	  --spares $(METAL_BASE)/spare_plan.json --map-out $(BUILD)/spare_map.json --slack $(BUILD)/base_slack.tsv \
	  --tcl $@ --chains-out $(BUILD)/scan_chains.json --report $(BUILD)/patch_report.txt --work $(BUILD)/patch_proof

$(BUILD)/patch.inputs: $(BUILD)/patch.tcl $(METAL_BASE)/eco.odb $(ECO_STAGE_COMMON) flow/metal_patch.tcl FORCE
	$(call stamp,$(BUILD)/patch.tcl $(METAL_BASE)/eco.odb $(ECO_STAGE_COMMON) flow/metal_patch.tcl,$(PNR_VERSION))

$(BUILD)/patch.odb: $(BUILD)/patch.inputs
	@mkdir -p $(LOGS)
	export ECO_BASE_DIR=$(CURDIR)/$(METAL_BASE); $(call pnr_run,flow/metal_patch.tcl,$(LOGS)/patch.log)

# Sign-off's own extraction of the patched layout, which the timing stage reads
METAL_SIGNOFF_SPEF := $(BUILD)/patch_parasitics/parasitics/slow_1p08V_125C.spef

# Sign-off reads the 1.3 design description and synthesis even for its extraction.
$(METAL_SIGNOFF_SPEF): $(BUILD)/patch.odb | $(METAL_DESIGN) $(METAL_SYNTH)
	signoff run $(CONFIG) -D layout=patch --only parasitics --out $(BUILD)/patch_parasitics -j $(SIGNOFF_JOBS)

$(BUILD)/eco.inputs: $(BUILD)/patch.odb $(METAL_SIGNOFF_SPEF) $(ECO_STAGE_COMMON) flow/metal_repair.tcl FORCE
	$(call stamp,$(BUILD)/patch.odb $(BUILD)/patch_parasitics/parasitics/*.spef $(ECO_STAGE_COMMON) flow/metal_repair.tcl,$(PNR_VERSION))

$(BUILD)/eco.odb: $(BUILD)/eco.inputs
	@mkdir -p $(LOGS)
	$(call pnr_run,flow/metal_repair.tcl,$(LOGS)/eco.log)

# Picture of the layout with the spare groups and the spares that the change took
metal1-picture:
	python3 scripts/spare_png.py $(BUILD)/final.def $(BUILD)/spares.png --plan $(METAL_BASE)/spare_plan.json \
	  --map $(BUILD)/spare_map.json

.PHONY: patch eco metal1-equiv metal1-picture
patch: $(BUILD)/patch.odb
eco: $(BUILD)/eco.odb

# Equivalence of the routed netlist, scan held off, against the 1.3 RTL
metal1-equiv:
	@mkdir -p $(LOGS)
	$(call equiv_run,$(BUILD)/final.v,build/equiv/$(notdir $(BUILD)),$(METAL_SYNTH_DIR)/stages,$(LOGS)/equiv.log,$(METAL_DESIGN))
endif

# Sign-off of both revisions after the metal-only change, with the project's own checks on the
# 1.3 RTL, bench and layouts, and the changed masks, which join the hand-off views
METAL_CHECK_VARS = RTL="$(METAL_RTL)" XCHECK_NETLIST=$(METAL_SYNTH) BENCH_FILES=$(METAL_DIR)/src/tb/rxdm_tb.sv \
  PINS_A=build/rxdm_metal1/final.def PINS_B=build/rxdm_revb_metal1/final.def \
  RULE_DESIGN=$(METAL_DESIGN) RULE_RTL="$(METAL_RTL)" RULE_SRC=$(METAL_DIR)/src RULE_CHECKS=build/checks/metal1
# The spare flops that the change took, read when the recipe line runs, after the layout is built
METAL_USED_FLOPS = $$(python3 -c 'import json, re, sys; print(" ".join(m["spare"] for m in json.load(open(sys.argv[1]))["mapping"] if re.match("sg13g2_s?dfrbpq?_", m["master"])))' $(1)/spare_map.json)

.PHONY: metal1-signoff metal1-masks
metal1-signoff:
	$(MAKE) REV=A ECO=metal1 views
	$(MAKE) REV=B ECO=metal1 views
	$(MAKE) REV=A ECO=metal1 metal1-masks
	$(MAKE) REV=B ECO=metal1 metal1-masks
	signoff run signoff/rxdm_metal1.toml -j $(SIGNOFF_JOBS)
	signoff run signoff/rxdm_revb_metal1.toml -j $(SIGNOFF_JOBS)
	CLOCK_REGISTERS="$(call METAL_USED_FLOPS,build/rxdm_metal1)" $(MAKE) REV=A ECO=metal1 $(METAL_CHECK_VARS) \
	  floorplan-check spare-check scan-shift xcheck clock-report pins read-check metal1-equiv eco-rule-check mask-diff-bad \
	  metal1-picture
	CLOCK_REGISTERS="$(call METAL_USED_FLOPS,build/rxdm_revb_metal1)" $(MAKE) REV=B ECO=metal1 $(METAL_CHECK_VARS) \
	  floorplan-check spare-check scan-shift clock-report metal1-equiv mask-diff-bad

# The list of changed masks, from release 1.2's GDS to 1.3's, goes with the views.
metal1-masks:
	$(MAKE) REV=$(REV) mask-diff
	cp $(BASE)_metal1/mask_diff_masks.txt $(BASE)_metal1/views/rxdm_changed_masks.txt
