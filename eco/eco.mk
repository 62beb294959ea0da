# Functional ECO 1: LAST_PAIR written at any time, on the routed databases of release 1.0

ECO_NAME := eco1
ECO_DIR := build/$(ECO_NAME)
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/last_pair.patch
# The release's own file list, which a checker's RTL override on the command line leaves alone
ECO_RELEASE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ECO_COPIED := design.json tb/README.rst $(ECO_RELEASE_RTL) \
  $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
  $(wildcard model/*.py)
ECO_DESIGN := $(ECO_DIR)/design.json

# Patched copy of the RTL, bench and model
$(ECO_DIR)/source.inputs: $(ECO_PATCH) $(ECO_COPIED) scripts/eco_design.py FORCE
	$(call stamp,$(ECO_PATCH) $(ECO_COPIED) scripts/eco_design.py,)

$(ECO_DESIGN): $(ECO_DIR)/source.inputs
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPIED) $(ECO_SRC)/
	patch -p1 --no-backup-if-mismatch -s -d $(ECO_SRC) < $(ECO_PATCH)
	python3 scripts/eco_design.py $(ECO_SRC) $@

.PHONY: eco-source
eco-source: $(ECO_DESIGN)

# Synthesis of the patched RTL, with the release's script and constraints
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_SYNTH := $(ECO_SYNTH_DIR)/$(TOP).v
ECO_RTL = $(addprefix $(ECO_SRC)/,$(ECO_RELEASE_RTL))

$(ECO_SYNTH_DIR)/synth.inputs: $(ECO_DESIGN) $(FUNC_SDC) $(SDC_SOURCES) tools/synth.tcl FORCE
	$(call stamp,$(ECO_RTL) $(FUNC_SDC) $(SDC_SOURCES) tools/synth.tcl,$(SYNTH_VERSION))

$(ECO_SYNTH): $(ECO_SYNTH_DIR)/synth.inputs
	rm -rf $(ECO_SYNTH_DIR)/stages $(ECO_SYNTH_DIR)/reports
	mkdir -p $(ECO_SYNTH_DIR)/stages $(ECO_SYNTH_DIR)/reports
	$(call synth_run,$@,$(ECO_SYNTH_DIR)/stages,$(ECO_SYNTH_DIR)/reports,$(FUNC_SDC),$(ECO_RTL),$(ECO_SYNTH_DIR)/synth.log)
	cat $(ECO_SYNTH_DIR)/reports/summary.txt

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH)

# Views and stage inputs that the later releases share
ECO_MACROS := RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
ECO_LEFS := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(ECO_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(macro).lef)
ECO_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_STAGE_COMMON := $(FLOW_COMMON) flow/eco_common.tcl

# Layout: the patch on the revision's routed database, then repair
ifeq ($(ECO),eco1)
ECO_PATCH_INPUTS = $(ECO_SYNTH) $(SYNTH_NETLIST) $(BASE)/eco.def $(BASE)/scan_chains.json scripts/eco_patch.py

# The revision's own flow builds its database first.
$(BASE)/eco.odb $(BASE)/eco.def $(BASE)/scan_chains.json: FORCE
	$(MAKE) --no-print-directory REV=$(REV) ECO= eco

$(BUILD)/patch_script.inputs: $(ECO_PATCH_INPUTS) FORCE
	$(call stamp,$(ECO_PATCH_INPUTS),)

$(BUILD)/patch.tcl: $(BUILD)/patch_script.inputs
	rm -rf $(BUILD)/patch_proof
	mkdir -p $(BUILD)/patch_proof
	python3 scripts/eco_patch.py --old $(SYNTH_NETLIST) --new $(ECO_SYNTH) --def $(BASE)/eco.def \
	  --chains $(BASE)/scan_chains.json --lef $(ECO_LEFS) --liberty $(ECO_LIBERTY) --prefix $(ECO) \
	  --tcl $@ --chains-out $(BUILD)/scan_chains.json --report $(BUILD)/patch_report.txt --work $(BUILD)/patch_proof

$(BUILD)/patch.inputs: $(BUILD)/patch.tcl $(BASE)/eco.odb $(ECO_STAGE_COMMON) flow/eco_patch.tcl FORCE
	$(call stamp,$(BUILD)/patch.tcl $(BASE)/eco.odb $(ECO_STAGE_COMMON) flow/eco_patch.tcl,$(PNR_VERSION))

$(BUILD)/patch.odb: $(BUILD)/patch.inputs
	@mkdir -p $(LOGS)
	export ECO_BASE_DIR=$(CURDIR)/$(BASE); $(call pnr_run,flow/eco_patch.tcl,$(LOGS)/patch.log)

# Sign-off's own extraction of the patched layout, which the repair reads
ECO_SIGNOFF_SPEF := $(BUILD)/patch_parasitics/parasitics/slow_1p08V_125C.spef

$(ECO_SIGNOFF_SPEF): $(BUILD)/patch.odb
	signoff run $(CONFIG) -D layout=patch --only parasitics --out $(BUILD)/patch_parasitics -j $(SIGNOFF_JOBS)

$(BUILD)/eco.inputs: $(BUILD)/patch.odb $(ECO_SIGNOFF_SPEF) $(ECO_STAGE_COMMON) flow/eco_repair.tcl FORCE
	$(call stamp,$(BUILD)/patch.odb $(BUILD)/patch_parasitics/parasitics/*.spef $(ECO_STAGE_COMMON) flow/eco_repair.tcl,$(PNR_VERSION))

$(BUILD)/eco.odb: $(BUILD)/eco.inputs
	@mkdir -p $(LOGS)
	$(call pnr_run,flow/eco_repair.tcl,$(LOGS)/eco.log)

.PHONY: patch eco-equiv
patch: $(BUILD)/patch.odb
eco: $(BUILD)/eco.odb

# Equivalence of the ECO's routed netlist, scan held off, against the patched RTL
eco-equiv:
	@mkdir -p $(LOGS)
	$(call equiv_run,$(BUILD)/final.v,build/equiv/$(notdir $(BUILD)),$(ECO_SYNTH_DIR)/stages,$(LOGS)/equiv.log,$(ECO_DESIGN))
endif

# Sign-off of both revisions after the ECO, with the project's own checks on the patched RTL,
# bench and layouts
ECO_CHECK_VARS = RTL="$(ECO_RTL)" XCHECK_NETLIST=$(ECO_SYNTH) BENCH_FILES=$(ECO_SRC)/tb/rxdm_tb.sv \
  PINS_A=build/rxdm_$(ECO_NAME)/final.def PINS_B=build/rxdm_revb_$(ECO_NAME)/final.def

.PHONY: eco-signoff
eco-signoff:
	$(MAKE) REV=A ECO=$(ECO_NAME) views
	$(MAKE) REV=B ECO=$(ECO_NAME) views
	signoff run signoff/rxdm_$(ECO_NAME).toml -j $(SIGNOFF_JOBS)
	signoff run signoff/rxdm_revb_$(ECO_NAME).toml -j $(SIGNOFF_JOBS)
	$(MAKE) REV=A ECO=$(ECO_NAME) $(ECO_CHECK_VARS) floorplan-check scan-shift xcheck clock-report pins read-check eco-equiv \
	  eco-rule-check eco-rule-check-bad
	$(MAKE) REV=B ECO=$(ECO_NAME) $(ECO_CHECK_VARS) floorplan-check scan-shift clock-report eco-equiv
