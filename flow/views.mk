# Hand-off views and their check

VIEW_REVISION := $(if $(filter B,$(REV)),b,a)
VIEW_MODES := func shift
VIEW_MODELS := func_slow func_typ func_fast shift_slow shift_fast
VIEW_SCRIPTS := flow/views.tcl scripts/handoff_sdc.tcl scripts/handoff_sdc.py
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_SDC = $(foreach mode,$(VIEW_MODES),$(HANDOFF_DIR)/$(TOP)_$(mode).sdc)
LIBERTY = $(foreach model,$(VIEW_MODELS),$(BUILD)/$(TOP)_$(VIEW_REVISION)_$(model).lib)

# Parasitics by corner as sign-off times them: one extraction, with the capacitance scaled by
# corner and the resistance not
SPEF_CORNERS := slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
CORNER_SPEF = $(foreach corner,$(SPEF_CORNERS),$(BUILD)/$(TOP)_$(firstword $(subst :, ,$(corner))).spef)
LAYOUT_VIEWS = $(addprefix $(BUILD)/final.,gds def v lef)
VIEWS = $(BUILD)/views
VIEW_CHECK = $(BUILD)/view_check

$(BUILD)/views.inputs: $(BUILD)/final.odb $(FLOW_COMMON) $(VIEW_SCRIPTS) FORCE
	$(call stamp,$(BUILD)/final.odb $(FLOW_COMMON) $(VIEW_SCRIPTS),$(PNR_VERSION))

# Hand-off SDC by mode, from the committed SDC as the routed database resolves it
$(HANDOFF_SDC) &: $(BUILD)/views.inputs $(CORNER_SPEF)
	@mkdir -p $(LOGS) $(HANDOFF_DIR)
	for mode in $(VIEW_MODES); do \
	  export VIEW_MODE=$$mode HANDOFF_DIR=$(CURDIR)/$(HANDOFF_DIR); \
	  $(call pnr_run,scripts/handoff_sdc.tcl,$(LOGS)/handoff_$$mode.log); \
	  python3 scripts/handoff_sdc.py --top $(TOP) --mode $$mode --revision $(REV) --committed constraints/rxdm_$$mode.sdc \
	    --written $(HANDOFF_DIR)/$$mode.written.sdc --trace $(HANDOFF_DIR)/$$mode.trace.tsv \
	    --clocks $(HANDOFF_DIR)/$$mode.clocks.tsv --netlist $(BUILD)/final.v --database $(BUILD)/final.odb \
	    --out $(HANDOFF_DIR)/$(TOP)_$$mode.sdc --model-out $(HANDOFF_DIR)/$$mode.model.sdc; \
	done

# Parasitics by corner, sign-off's own extraction of the final layout
$(CORNER_SPEF) &: $(BUILD)/views.inputs
	signoff run $(CONFIG) --only parasitics --out $(BUILD)/final_parasitics -j $(SIGNOFF_JOBS)
	for corner in $(SPEF_CORNERS); do \
	  cp $(BUILD)/final_parasitics/parasitics/$${corner#*:}.spef $(BUILD)/$(TOP)_$${corner%:*}.spef; \
	done

# Timing models, each written in a session of its own with only its corner's libraries and parasitics
$(LIBERTY) &: $(HANDOFF_SDC) $(CORNER_SPEF)
	for model in $(VIEW_MODELS); do \
	  export VIEW_MODE=$${model%_*} VIEW_CORNER=$${model#*_} VIEW_LIBRARY=$(TOP)_$(VIEW_REVISION)_$$model \
	    VIEW_SDC=$(CURDIR)/$(HANDOFF_DIR)/$${model%_*}.model.sdc VIEW_SPEF=$(CURDIR)/$(BUILD)/$(TOP)_$${model#*_}.spef; \
	  $(call pnr_run,flow/views.tcl,$(LOGS)/views_$$model.log); \
	done

views: $(LIBERTY) $(HANDOFF_SDC) $(CORNER_SPEF)
	@for view in $(LAYOUT_VIEWS) $^; do test -s $$view || { echo "missing hand-off view $$view"; exit 1; }; done
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	cp $(LAYOUT_VIEWS) $^ $(VIEWS)/
	$(MAKE) --no-print-directory REV=$(REV) BUILD=$(BUILD) view-check

# View check
# The block's own timing comes from the routed DEF and the committed SDC, read as sign-off
# reads them, and the views are timed in a plain timing session beside it.
VIEW_CHECK_ITEMS := ports,pins,supply,keepout,spef,sdc,models
VIEW_CHECK_JOBS := 2

.PHONY: view-check views-bad

view-check:
	@mkdir -p $(VIEW_CHECK)
	python3 scripts/check_views.py --top $(TOP) --revision $(REV) --views $(VIEWS) --work $(VIEW_CHECK) --jobs $(VIEW_CHECK_JOBS) \
	  --mode-sdc func=$(FUNC_SDC) --mode-sdc shift=$(SHIFT_SDC) \
	  --items $(VIEW_CHECK_ITEMS) $(if $(filter B,$(REV)),--reference-def $(REFERENCE_DEF)) | tee $(VIEW_CHECK)/result.txt

# The check on broken copies of the views: the LEF with one west pin on the wrong layer, the
# functional SDC naming a port that the block does not have and the slow SPEF with the typical
# unit, then the views without the fast SPEF.
VIEWS_BAD = build/checks/$(notdir $(BUILD))/views_bad
VIEWS_BAD_CHECK = python3 scripts/check_views.py --top $(TOP) --revision $(REV) --jobs $(VIEW_CHECK_JOBS) \
  --mode-sdc func=$(FUNC_SDC) --mode-sdc shift=$(SHIFT_SDC) \
  $(if $(filter B,$(REV)),--reference-def $(REFERENCE_DEF))

views-bad:
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)/views $(VIEWS_BAD)/no_fast
	for view in $(VIEWS)/*; do ln -s $(CURDIR)/$$view $(VIEWS_BAD)/views/; ln -s $(CURDIR)/$$view $(VIEWS_BAD)/no_fast/; done
	rm $(VIEWS_BAD)/views/final.lef $(VIEWS_BAD)/views/$(TOP)_func.sdc $(VIEWS_BAD)/views/$(TOP)_slow.spef
	rm $(VIEWS_BAD)/no_fast/$(TOP)_fast.spef
	sed -f tests/cases/bad_views_lef_layer.sed $(VIEWS)/final.lef > $(VIEWS_BAD)/views/final.lef
	sed -f tests/cases/bad_views_sdc_port.sed $(VIEWS)/$(TOP)_func.sdc > $(VIEWS_BAD)/views/$(TOP)_func.sdc
	sed -f tests/cases/bad_views_spef_unit.sed $(VIEWS)/$(TOP)_slow.spef > $(VIEWS_BAD)/views/$(TOP)_slow.spef
	! cmp -s $(VIEWS)/final.lef $(VIEWS_BAD)/views/final.lef
	! cmp -s $(VIEWS)/$(TOP)_func.sdc $(VIEWS_BAD)/views/$(TOP)_func.sdc
	! cmp -s $(VIEWS)/$(TOP)_slow.spef $(VIEWS_BAD)/views/$(TOP)_slow.spef
	! $(VIEWS_BAD_CHECK) --views $(VIEWS_BAD)/views --work $(VIEWS_BAD)/work --items pins,spef,sdc > $(VIEWS_BAD)/result.txt
	grep '^FAIL pins: fft_ready: LEF Metal2' $(VIEWS_BAD)/result.txt
	grep -m 2 '^FAIL sdc: func slow: .*fc_strobe' $(VIEWS_BAD)/result.txt
	grep '^FAIL spef: $(TOP)_slow.spef: capacitance unit 1 PF, expected 1.12 PF' $(VIEWS_BAD)/result.txt
	grep -m 2 '^FAIL sdc: .* slow: clk_core wire capacitance' $(VIEWS_BAD)/result.txt
	! $(VIEWS_BAD_CHECK) --views $(VIEWS_BAD)/no_fast --work $(VIEWS_BAD)/work_no_fast --items spef \
	  > $(VIEWS_BAD)/result_no_fast.txt
	grep '^FAIL spef: $(TOP)_fast.spef is missing' $(VIEWS_BAD)/result_no_fast.txt
