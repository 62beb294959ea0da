# Two-lane part rxdm_2lane: release 1.3's RTL, bench and model with the part's own patch (release
# 2.0, PART=2lane), release 2.1's patches on top of it (PART=2lane_power), and release 3.0's, the
# 133.3 MHz grade, on top of those (PART=2lane_fast)

PART_DIR := build/$(PART)
PART_SRC := $(PART_DIR)/src
PART_DESIGN := $(PART_DIR)/design.json
RELEASE_2_0_PATCHES := eco/last_pair.patch eco/bench_gaps.patch eco/release_1_3.patch two_lane/rxdm_2lane.patch
POWER_BENCH_PATCH := two_lane/power_bench.patch
RELEASE_2_1_PATCHES := $(RELEASE_2_0_PATCHES) $(POWER_BENCH_PATCH) two_lane/release_2_1_bench.patch \
  two_lane/rxdm_2lane_power.patch
RELEASE_3_0_PATCHES := $(RELEASE_2_1_PATCHES) two_lane/release_3_0_bench.patch two_lane/rxdm_2lane_fast.patch
ifeq ($(PART),2lane)
PART_PATCHES := $(RELEASE_2_0_PATCHES)
else ifeq ($(PART),2lane_power)
PART_PATCHES := $(RELEASE_2_1_PATCHES) two_lane/busy.patch two_lane/rxdm_2lane_2_2.patch two_lane/release_2_2_bench.patch
else
PART_PATCHES := $(RELEASE_3_0_PATCHES) two_lane/busy.patch two_lane/rxdm_2lane_3_1.patch two_lane/release_3_1_bench.patch
endif

# The bench's clk_core period for the power, glitch and checker runs of a release
ifeq ($(PART),2lane_fast)
POWER_PERIOD_NS := 7.5
BENCH_PLUSARGS := +period_ns=7.5
endif

# The release's files, and the part's after its patch, which renames the top's file
RELEASE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RELEASE_BENCH := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
PART_COPIED := design.json tb/README.rst $(RELEASE_RTL) $(RELEASE_BENCH) $(wildcard model/*.py)
RTL := $(addprefix $(PART_SRC)/,$(patsubst rtl/rxdm.sv,rtl/rxdm_2lane.sv,$(RELEASE_RTL)))

SYNTH_DIR := $(PART_DIR)/synth
SYNTH_DEPS := $(PART_DESIGN)
SYNTH_STAMPED := $(PART_DESIGN) $(RTL)

# $(call part_source,FOLDER,PATCHES): a copy of the release's files with the patches applied
define part_source
$(1)/source.inputs: $(2) $(PART_COPIED) scripts/eco_design.py FORCE
	$$(call stamp,$(2) $(PART_COPIED) scripts/eco_design.py,)

$(1)/design.json: $(1)/source.inputs
	rm -rf $(1)/src
	mkdir -p $(1)/src
	cp --parents $(PART_COPIED) $(1)/src/
	for patch in $(2); do patch -p1 --no-backup-if-mismatch -s -d $(1)/src < $$$$patch; done
	python3 scripts/eco_design.py $(1)/src $$@
endef

$(eval $(call part_source,$(PART_DIR),$(PART_PATCHES)))

# Release 2.0 with the bench's measurement marks of release 2.1, to measure 2.0's power by window
MARKS_DIR := build/2lane_marks
$(eval $(call part_source,$(MARKS_DIR),$(RELEASE_2_0_PATCHES) $(POWER_BENCH_PATCH)))

.PHONY: marks-source
marks-source: $(MARKS_DIR)/design.json

.PHONY: part-source
part-source: $(PART_DESIGN)

# Spare groups, planned on the placed design by the rules of release 1.2 with the part's mix
SPARE_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef

# The tree and the repairs after it move flops by a few um. Release 2.2's first layouts had a flop
# 201.2 um (A) and 202.2 um (B) from its nearest group, so its groups are planned within 190 um, as
# release 1.4's are.
SPARE_REACH := $(if $(filter 2lane_power,$(PART)),190)

$(BUILD)/spare_plan.inputs: $(BUILD)/place.odb scripts/spare_plan.py FORCE
	$(call stamp,$(BUILD)/place.def scripts/spare_plan.py,$(SPARE_REACH))

$(BUILD)/spare_cells.tcl: $(BUILD)/spare_plan.inputs
	python3 scripts/spare_plan.py $(BUILD)/place.def --mix two_lane $(if $(SPARE_REACH),--reach $(SPARE_REACH)) --lef $(SPARE_LEF) \
	  --tcl $@ --plan $(BUILD)/spare_plan.json

# Project checks on the part's RTL, bench and layouts. The four-state bench and the LAST_PAIR
# checker name the one-lane top, so the part gets copies that name its own.
PART_CHECKS := build/checks/$(PART)
PART_SUFFIX := $(if $(filter 2lane_power,$(PART)),_power)$(if $(filter 2lane_fast,$(PART)),_fast)
LAYOUT_A := build/rxdm_2lane$(PART_SUFFIX)
LAYOUT_B := build/rxdm_2lane_revb$(PART_SUFFIX)
SCAN_SPARES := $(BUILD)/spare_plan.json

$(PART_CHECKS)/xcheck_tb.sv: scripts/xcheck_tb.sv
	@mkdir -p $(@D)
	sed 's/^  rxdm dut (\.\*);$$/  rxdm_2lane dut (.*);/' $< > $@
	grep -q '^  rxdm_2lane dut ' $@

$(PART_CHECKS)/last_pair_check.sv: scripts/last_pair_check.sv
	@mkdir -p $(@D)
	sed 's/^bind rxdm last_pair_check /bind rxdm_2lane last_pair_check /' $< > $@
	grep -q '^bind rxdm_2lane ' $@

PART_CHECK_VARS = RTL="$(RTL)" XCHECK_NETLIST=$(SYNTH_NETLIST) BENCH_FILES=$(PART_SRC)/tb/rxdm_tb.sv \
  XCHECK_TB=$(PART_CHECKS)/xcheck_tb.sv RULE_CHECKER=$(PART_CHECKS)/last_pair_check.sv \
  PINS_A=$(LAYOUT_A)/final.def PINS_B=$(LAYOUT_B)/final.def \
  RULE_DESIGN=$(PART_DESIGN) RULE_RTL="$(RTL)" RULE_SRC=$(PART_SRC) RULE_CHECKS=$(PART_CHECKS)

# Equivalence of the routed netlist with the part's RTL, scan held off, in two steps: the
# synthesized netlist against the RTL from the resets, then the routed netlist against the
# synthesized one register by register. The direct proof ran out of its time on the lanes.
.PHONY: part-synth-equiv part-equiv part-picture part-checks part-signoff
part-synth-equiv: $(SYNTH_NETLIST)
	@mkdir -p $(PART_DIR)/logs
	$(call equiv_run,$(SYNTH_NETLIST),build/equiv/2lane_synth,$(SYNTH_DIR)/stages,$(PART_DIR)/logs/synth_equiv.log,$(PART_DESIGN))

part-equiv: part-synth-equiv
	@mkdir -p $(LOGS)
	$(call equiv_golden_run,$(BUILD)/final.v,build/equiv/$(notdir $(BUILD)),$(SYNTH_NETLIST),$(LOGS)/equiv.log,$(PART_DESIGN))

# Picture of the layout with the spare groups
part-picture:
	python3 scripts/spare_png.py $(BUILD)/final.def $(BUILD)/spares.png --plan $(BUILD)/spare_plan.json

# The project's own checks on both revisions of the part, after sign-off. Only release 3.0's bench
# plays pairs of reserved codes without a used carrier, so the estimate check runs on the grade.
ESTIMATE_PART_CHECKS := $(if $(filter 2lane_fast,$(PART)),estimate-check estimate-check-bad)

# part-checks-a and part-checks-b run one revision's share alone. Revision B's share runs even
# where revision A's fails, and the target then fails.
.PHONY: part-checks-a part-checks-b
part-checks:
	$(MAKE) PART=$(PART) part-checks-a; status=$$?; $(MAKE) PART=$(PART) part-checks-b && exit $$status

part-checks-a:
	$(MAKE) PART=$(PART) $(PART_CHECKS)/xcheck_tb.sv $(PART_CHECKS)/last_pair_check.sv
	$(MAKE) PART=$(PART) REV=A $(PART_CHECK_VARS) floorplan-check floorplan-check-bad spare-check spare-check-bad \
	  scan-shift scan-capture scan-capture-bad xcheck clock-report clock-report-bad pins read-check eco-rule-check part-equiv views-bad \
	  part-picture $(ESTIMATE_PART_CHECKS)

part-checks-b:
	$(MAKE) PART=$(PART) $(PART_CHECKS)/xcheck_tb.sv $(PART_CHECKS)/last_pair_check.sv
	$(MAKE) PART=$(PART) REV=B $(PART_CHECK_VARS) floorplan-check spare-check scan-shift scan-capture clock-report \
	  part-equiv

ifeq ($(PART),2lane)
part-signoff:
	$(MAKE) PART=2lane REV=A views
	$(MAKE) PART=2lane REV=B views
	signoff run signoff/rxdm_2lane.toml -j $(SIGNOFF_JOBS)
	signoff run signoff/rxdm_2lane_revb.toml -j $(SIGNOFF_JOBS)
	$(MAKE) PART=2lane part-checks
else ifeq ($(PART),2lane_fast)
# Release 3.0 keeps release 2.1's outline and pins, which [frozen] compares with 2.1's final DEFs,
# and its power is taken by window as 2.1's is, with the SRAM macros counted edge by edge. Only
# 2.1's layouts are needed, not its views, whose check of revision B wants 2.0's layout too.
part-signoff:
	$(MAKE) PART=2lane_power REV=A build/rxdm_2lane_power/final.odb
	$(MAKE) PART=2lane_power REV=B build/rxdm_2lane_revb_power/final.odb
	$(MAKE) PART=2lane_fast REV=A views
	$(MAKE) PART=2lane_fast REV=B views
	signoff run signoff/rxdm_2lane_fast.toml -j $(SIGNOFF_JOBS)
	signoff run signoff/rxdm_2lane_revb_fast.toml -j $(SIGNOFF_JOBS)
	$(MAKE) PART=2lane_fast part-checks
	$(MAKE) -j 3 PART=2lane_fast power-windows
	$(MAKE) -j 2 PART=2lane_fast REV=A macro-power macro-power-bad
	$(MAKE) -j 2 PART=2lane_fast REV=B macro-power
else
# Release 2.1 keeps release 2.0's outline and pins, which [frozen] compares with 2.0's final DEFs,
# and its power is taken by window with the SRAM macros counted edge by edge.
part-signoff:
	$(MAKE) PART=2lane REV=A final
	$(MAKE) PART=2lane REV=B final
	$(MAKE) PART=2lane_power REV=A views
	$(MAKE) PART=2lane_power REV=B views
	signoff run signoff/rxdm_2lane_power.toml -j $(SIGNOFF_JOBS)
	signoff run signoff/rxdm_2lane_revb_power.toml -j $(SIGNOFF_JOBS)
	$(MAKE) PART=2lane_power part-checks
	$(MAKE) -j 3 PART=2lane_power power-windows
	$(MAKE) -j 2 PART=2lane_power REV=A macro-power macro-power-bad
	$(MAKE) -j 2 PART=2lane_power REV=B macro-power
endif

# Power by window (full-rate, map loading, idle) of each revision, sign-off's power and IR checks on
# each window's configuration. Release 2.0 is measured on the same stimulus as release 2.1. The bench
# and placement checks run too, since the goals check needs their figures.
WINDOWS := full maps idle
WINDOW_LAYOUTS := $(notdir $(LAYOUT_A) $(LAYOUT_B))
WINDOW_OUT := build/signoff/windows

WINDOW_RUNS := $(foreach layout,$(WINDOW_LAYOUTS),$(foreach window,$(WINDOWS),$(WINDOW_OUT)/$(layout)_$(window).txt))

# The six runs are independent: make -j 3 power-windows runs three side by side, which fits in
# memory beside nothing else.
.PHONY: power-windows
power-windows: $(WINDOW_RUNS)
	for run in $(WINDOW_RUNS); do tail -n 1 $$run; done

$(WINDOW_OUT)/%.txt: $(if $(filter 2lane,$(PART)),$(MARKS_DIR)/design.json,$(PART_DESIGN)) FORCE
	@mkdir -p $(@D)
	signoff run signoff/windows/$*.toml --only bench,placement,power,ir,goals --out $(WINDOW_OUT)/$* -j 2 > $@.new || { tail -n 20 $@.new; exit 1; }
	mv $@.new $@

# Cells per unit of the part's RTL, for the size record against the plan
PART_UNITS := $(PART_DIR)/units

.PHONY: part-units
part-units: $(PART_DESIGN)
	rm -rf $(PART_UNITS)
	mkdir -p $(PART_UNITS)/stages $(PART_UNITS)/reports
	$(call unit_count_run,$(PART_UNITS),$(FUNC_SDC),$(RTL),$(PART_UNITS)/synth.log)
	python3 scripts/unit_cells.py $(PART_UNITS)/module_cells.txt

# Release 2.1's routed layouts timed at the 133.3 MHz grade's period before any change: sign-off's
# timing with the grade's limits on copies of the grade's configurations that name 2.1's files, and
# each endpoint's class from the project's report (runs/16_fast_baseline.rst). Revision A misses
# there, so the slack check's verdict is printed and its timing facts must exist.
FAST_BASELINE := build/baseline

.PHONY: fast-baseline
fast-baseline:
	@mkdir -p $(FAST_BASELINE)
	for layout in rxdm_2lane rxdm_2lane_revb; do \
	  sed -e 's#build/2lane_fast/#build/2lane_power/#g' -e "s#build/$${layout}_fast/#build/$${layout}_power/#g" \
	    signoff/$${layout}_fast.toml > $(FAST_BASELINE)/$${layout}_baseline.toml; \
	  signoff run $(FAST_BASELINE)/$${layout}_baseline.toml --only slack --out $(FAST_BASELINE)/$${layout}_signoff -j 4 \
	    > $(FAST_BASELINE)/$${layout}_signoff.txt || true; \
	  grep -E '^(PASS|FAIL) +slack' $(FAST_BASELINE)/$${layout}_signoff.txt; \
	  test -s $(FAST_BASELINE)/$${layout}_signoff/timing/func/slow_1p08V_125C/sta.tsv; \
	  revision=A; test $$layout = rxdm_2lane || revision=B; \
	  DESIGN_TOP=rxdm_2lane REVISION=$$revision CLASS_DEF=build/$${layout}_power/final.def \
	    CLASS_SPEF=$(FAST_BASELINE)/$${layout}_signoff/parasitics/slow_1p08V_125C.spef CLASS_SDC=constraints/rxdm_fast_func.sdc \
	    CLASS_OUT=$(FAST_BASELINE)/$${layout}_classes openroad -exit -no_init -no_splash -threads 4 scripts/timing_classes.tcl \
	    > $(FAST_BASELINE)/$${layout}_classes.log 2>&1 || { tail -n 20 $(FAST_BASELINE)/$${layout}_classes.log; exit 1; }; \
	  GATE_DEF=build/$${layout}_power/final.def GATE_SPEF=$(FAST_BASELINE)/$${layout}_signoff/parasitics/slow_1p08V_125C.spef \
	    GATE_SDC=constraints/rxdm_fast_func.sdc GATE_OUT=$(FAST_BASELINE)/$${layout}_gates.tsv DESIGN_TOP=rxdm_2lane \
	    openroad -exit -no_init -no_splash -threads 4 scripts/gate_enables.tcl > $(FAST_BASELINE)/$${layout}_gates.log 2>&1 \
	    || { tail -n 20 $(FAST_BASELINE)/$${layout}_gates.log; exit 1; }; \
	  python3 scripts/timing_classes.py $(FAST_BASELINE)/$${layout}_classes/endpoints.tsv \
	    --signoff $(FAST_BASELINE)/$${layout}_signoff/timing/func/slow_1p08V_125C/sta.tsv | tee $(FAST_BASELINE)/$${layout}_summary.txt; \
	done

# The same report on the grade's own routed layouts, on sign-off's extraction of a timing run
# (make PART=2lane_fast REV=A fast-classes after signoff run ... --only slack --out FOLDER,
# with TIMING_RUN=FOLDER)
.PHONY: fast-classes
fast-classes:
	@test -n "$(TIMING_RUN)" || { echo "TIMING_RUN names no sign-off run"; exit 1; }
	DESIGN_TOP=rxdm_2lane CLASS_DEF=$(BUILD)/final.def CLASS_SPEF=$(TIMING_RUN)/parasitics/slow_1p08V_125C.spef \
	  CLASS_SDC=$(FUNC_SDC) CLASS_OUT=$(TIMING_RUN)/classes openroad -exit -no_init -no_splash -threads 4 \
	  scripts/timing_classes.tcl > $(TIMING_RUN)/classes.log 2>&1 || { tail -n 20 $(TIMING_RUN)/classes.log; exit 1; }
	python3 scripts/timing_classes.py $(TIMING_RUN)/classes/endpoints.tsv \
	  --signoff $(TIMING_RUN)/timing/func/slow_1p08V_125C/sta.tsv | tee $(TIMING_RUN)/classes.txt

# Leakage of both revisions of a release at the three corners, with sign-off's Liberty files
LEAKAGE_CORNERS := slow typ fast

.PHONY: leakage
leakage:
	for layout in $(LAYOUT_A) $(LAYOUT_B); do for corner in $(LEAKAGE_CORNERS); do \
	  mkdir -p build/power/$$(basename $$layout); \
	  DESIGN_TOP=rxdm_2lane LEAK_DEF=$$layout/final.def LEAK_CORNER=$$corner \
	    LEAK_OUT=build/power/$$(basename $$layout)/leakage_$$corner.txt \
	    openroad -exit -no_init -no_splash -threads 2 scripts/leakage.tcl > build/power/$$(basename $$layout)/leakage_$$corner.log 2>&1 \
	    || { tail -n 20 build/power/$$(basename $$layout)/leakage_$$corner.log; exit 1; }; \
	  echo "$$(basename $$layout) $$(cat build/power/$$(basename $$layout)/leakage_$$corner.txt)"; \
	done; done
