# Hand-off views
# Each corner's timing model is written in a session of its own. The SDC files go out as committed.
CORNERS := slow typ fast
LIBERTY := $(foreach corner,$(CORNERS),$(BUILD)/final_$(corner).lib)
VIEWS := $(BUILD)/views
HANDOFF := $(addprefix $(BUILD)/final.,gds def v spef lef) $(LIBERTY)

$(BUILD)/views.inputs: $(BUILD)/final.odb $(FLOW_COMMON) flow/views.tcl FORCE
	$(call stamp,$(BUILD)/final.odb $(FLOW_COMMON) flow/views.tcl,$(PNR_VERSION))

$(LIBERTY) &: $(BUILD)/views.inputs
	@mkdir -p $(LOGS)
	for corner in $(CORNERS); do \
	  export VIEW_CORNER=$$corner; $(call pnr_run,flow/views.tcl,$(LOGS)/views_$$corner.log); \
	done

views: $(LIBERTY)
	@for view in $(HANDOFF); do test -s $$view || { echo "missing hand-off view $$view"; exit 1; }; done
	mkdir -p $(VIEWS)
	cp $(HANDOFF) $(FUNC_SDC) $(SHIFT_SDC) $(VIEWS)/
