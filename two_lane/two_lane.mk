# Two-lane part rxdm_2lane: release 1.3's RTL, bench and model with the part's own patch

PART_DIR := build/2lane
PART_SRC := $(PART_DIR)/src
PART_DESIGN := $(PART_DIR)/design.json
PART_PATCHES := eco/last_pair.patch eco/bench_gaps.patch eco/release_1_3.patch two_lane/rxdm_2lane.patch

# The release's files, and the part's after its patch, which renames the top's file
RELEASE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RELEASE_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
PART_COPIED := design.json tb/README.rst $(RELEASE_RTL) $(RELEASE_BENCH) $(wildcard model/*.py)
RTL := $(addprefix $(PART_SRC)/,$(patsubst rtl/rxdm.sv,rtl/rxdm_2lane.sv,$(RELEASE_RTL)))

SYNTH_DIR := $(PART_DIR)/synth
SYNTH_DEPS := $(PART_DESIGN)
SYNTH_STAMPED := $(PART_DESIGN) $(RTL)

$(PART_DIR)/source.inputs: $(PART_PATCHES) $(PART_COPIED) scripts/eco_design.py FORCE
	$(call stamp,$(PART_PATCHES) $(PART_COPIED) scripts/eco_design.py,)

$(PART_DESIGN): $(PART_DIR)/source.inputs
	rm -rf $(PART_SRC)
	mkdir -p $(PART_SRC)
	cp --parents $(PART_COPIED) $(PART_SRC)/
	for patch in $(PART_PATCHES); do patch -p1 --no-backup-if-mismatch -s -d $(PART_SRC) < $$patch; done
	python3 scripts/eco_design.py $(PART_SRC) $@

.PHONY: part-source
part-source: $(PART_DESIGN)
