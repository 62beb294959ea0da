# Project checks that run the simulator or the layout tool

TOP ?= rxdm
BUILD ?= build/rxdm
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CHECKS = build/checks/$(notdir $(BUILD))
FINAL_NETLIST = $(BUILD)/final.v
SCAN_ORDER = $(BUILD)/scan_chains.json
XCHECK_NETLIST ?= build/synth/$(TOP).v
XCHECK_STIM := tests/cases/short.stim
XCHECK_TB ?= scripts/xcheck_tb.sv
CHECK_THREADS := 4

# Kit models: cells for the netlists and for the clock gate cell in the RTL, SRAMs for both
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODELS := $(addprefix $(KIT_REF)/sg13g2_sram/verilog/, \
  RM_IHPSG13_1P_512x32_c2_bm_bist.v RM_IHPSG13_1P_512x64_c2_bm_bist.v RM_IHPSG13_2P_512x32_c2_bm_bist.v \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)
MODELS := $(CELL_MODELS) $(SRAM_MODELS)

# Cell functions, read by the scan capture check to aim its patterns
CELL_LIBERTY := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Four states from an unknown start, with delays and timing checks off
GATE_SIM = poppy sim -nospecify --threads $(CHECK_THREADS) --seed 1
SCAN_SIM = $(GATE_SIM) -f {files} --top {top}

# Timing of a saved layout
LAYOUT_RUN = laypnr -exit -no_init -no_splash -threads $(CHECK_THREADS)

# $(call xcheck_run,DESIGN_FILES,LOG)
xcheck_run = { printf '%s\n' $(1) $(MODELS) $(XCHECK_TB) > $(2).f && \
  $(GATE_SIM) -f $(2).f --top rxdm_xcheck_tb +stim=$(XCHECK_STIM) > $(2) 2>&1; }

.PHONY: own-checks scan-shift scan-shift-bad scan-capture scan-capture-bad xcheck xcheck-rtl xcheck-netlist xcheck-bad clock-report clock-report-bad \
  read-check read-check-bad

own-checks: scan-shift xcheck clock-report pins read-check scan-shift-bad xcheck-bad clock-report-bad pins-bad read-check-bad

# A *-bad target runs its check on a broken input from tests/cases. It passes only when the
# check fails there, and on the fault that was put in.

# Scan shift through every chain of the final netlist
# Unused spare flops are on no chain (SCAN_SPARES names their plan).
scan-shift:
	python3 scripts/scan_shift.py $(FINAL_NETLIST) --chains $(SCAN_ORDER) --top $(TOP) --models $(MODELS) \
	  --simulator '$(SCAN_SIM)' --work $(CHECKS)/scan_shift $(if $(SCAN_SPARES),--spares $(SCAN_SPARES))

scan-shift-bad:
	@mkdir -p $(CHECKS)/scan_shift_bad
	sed -f tests/cases/bad_scan_rewire.sed $(FINAL_NETLIST) > $(CHECKS)/scan_shift_bad/$(TOP).v
	! cmp -s $(FINAL_NETLIST) $(CHECKS)/scan_shift_bad/$(TOP).v
	! python3 scripts/scan_shift.py $(CHECKS)/scan_shift_bad/$(TOP).v --chains $(SCAN_ORDER) --top $(TOP) \
	  --models $(MODELS) --simulator '$(SCAN_SIM)' --work $(CHECKS)/scan_shift_bad > $(CHECKS)/scan_shift_bad/result.txt
	grep '^FAIL chain 3 ' $(CHECKS)/scan_shift_bad/result.txt

# Scan capture through every clock gate of the final netlist, against the synthesized netlist
# (registers of the same names, before scan insertion) as the reference for the next state
CAPTURE_REFERENCE ?= $(SYNTH_NETLIST)
CAPTURE_PATTERNS := 100
SCAN_CAPTURE = python3 scripts/scan_capture.py --chains $(SCAN_ORDER) --reference $(CAPTURE_REFERENCE) --top $(TOP) \
  --liberty $(CELL_LIBERTY) --models $(MODELS) --simulator '$(SCAN_SIM)' --patterns $(CAPTURE_PATTERNS) \
  $(if $(SCAN_SPARES),--spares $(SCAN_SPARES))

scan-capture:
	@mkdir -p $(CHECKS)/scan_capture
	$(SCAN_CAPTURE) $(FINAL_NETLIST) --work $(CHECKS)/scan_capture | tee $(CHECKS)/scan_capture/result.txt

scan-capture-bad:
	@mkdir -p $(CHECKS)/scan_capture_bad
	sed -f tests/cases/bad_capture_test_enable.sed $(FINAL_NETLIST) > $(CHECKS)/scan_capture_bad/$(TOP).v
	! cmp -s $(FINAL_NETLIST) $(CHECKS)/scan_capture_bad/$(TOP).v
	! $(SCAN_CAPTURE) $(CHECKS)/scan_capture_bad/$(TOP).v --work $(CHECKS)/scan_capture_bad \
	  > $(CHECKS)/scan_capture_bad/result.txt
	grep '^FAIL clock gate u_chest.u_clock_gate.u_cell: [0-9]* captures wrong' $(CHECKS)/scan_capture_bad/result.txt

# No unknown control output after reset, on the RTL and on the synthesized netlist
xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	@mkdir -p $(CHECKS)
	$(call xcheck_run,$(RTL),$(CHECKS)/xcheck_rtl.log) || { tail -n 20 $(CHECKS)/xcheck_rtl.log; exit 1; }
	tail -n 2 $(CHECKS)/xcheck_rtl.log

xcheck-netlist:
	@mkdir -p $(CHECKS)
	$(call xcheck_run,$(XCHECK_NETLIST),$(CHECKS)/xcheck_netlist.log) || { tail -n 20 $(CHECKS)/xcheck_netlist.log; exit 1; }
	tail -n 2 $(CHECKS)/xcheck_netlist.log

XCHECK_BAD_FILE := rtl/rxdm_input.sv
XCHECK_BAD_COPY = $(CHECKS)/xcheck_bad/$(notdir $(XCHECK_BAD_FILE))

xcheck-bad:
	@mkdir -p $(CHECKS)/xcheck_bad
	sed -f tests/cases/bad_xcheck_no_reset.sed $(XCHECK_BAD_FILE) > $(XCHECK_BAD_COPY)
	! cmp -s $(XCHECK_BAD_FILE) $(XCHECK_BAD_COPY)
	! $(call xcheck_run,$(patsubst $(XCHECK_BAD_FILE),$(XCHECK_BAD_COPY),$(RTL)),$(CHECKS)/xcheck_bad/xcheck.log)
	grep -m 3 ' is unknown$$' $(CHECKS)/xcheck_bad/xcheck.log

# Clock insertion delay and skew of the routed design, at both corners in both modes
CLOCK_SDC_func = $(FUNC_SDC)
CLOCK_SDC_shift = $(SHIFT_SDC)

clock-report:
	@mkdir -p $(CHECKS)
	for mode in func shift; do for corner in slow fast; do \
	  sdc=$(CLOCK_SDC_func); test $$mode = func || sdc=$(CLOCK_SDC_shift); \
	  CLOCK_MODE=$$mode CLOCK_SDC=$$sdc CLOCK_CORNER=$$corner CLOCK_DEF=$(BUILD)/final.def CLOCK_SPEF=$(BUILD)/final.spef \
	    $(LAYOUT_RUN) -log $(CHECKS)/clock_$${mode}_$$corner.log scripts/clock_report.tcl \
	    > $(CHECKS)/clock_$${mode}_$$corner.txt || failed=1; \
	  awk '/^Clock arrival/ { table = 1 } table || /^FAIL/' $(CHECKS)/clock_$${mode}_$$corner.txt; \
	done; done; exit $${failed:-0}

clock-report-bad:
	@mkdir -p $(CHECKS)
	! CLOCK_DEF=$(BUILD)/final.def CLOCK_SPEF=$(BUILD)/final.spef \
	  CLOCK_SDC="$(FUNC_SDC) tests/cases/bad_clock_sram_late.sdc" \
	  $(LAYOUT_RUN) -log $(CHECKS)/clock_bad.log scripts/clock_report.tcl > $(CHECKS)/clock_bad.txt
	grep -m 3 'after its capture register' $(CHECKS)/clock_bad.txt
	! CLOCK_DEF=$(BUILD)/final.def CLOCK_SPEF=$(BUILD)/final.spef CLOCK_SDC=$(FUNC_SDC) \
	  CLOCK_PLAN=tests/cases/bad_clock_lead_plan.tcl \
	  $(LAYOUT_RUN) -log $(CHECKS)/clock_bad_plan.log scripts/clock_report.tcl > $(CHECKS)/clock_bad_plan.txt
	grep -m 3 'leads its read registers by .* planned 2.000 ns' $(CHECKS)/clock_bad_plan.txt

# Robust buffer data taken by the combiner only two cycles after its read enable, checked by a
# module bound into the RTL while the testbench runs. The errors and host runs carry no robust
# frame, and a run without a checked read fails.
BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
READ_CHECK_RUNS := workload short robust_align edges backpressure stall reset_core reset_host collide

# $(call read_check_run,DESIGN_FILES,FOLDER,RUN)
read_check_run = { printf '%s\n' $(1) $(MODELS) $(BENCH_FILES) scripts/combine_read_check.sv > $(2)/files.f && \
  $(GATE_SIM) -f $(2)/files.f --top $(BENCH_TOP) +test=$(3) $(BENCH_PLUSARGS) > $(2)/$(3).log 2>&1; }

read-check:
	@mkdir -p $(CHECKS)/read_check
	for run in $(READ_CHECK_RUNS); do \
	  $(call read_check_run,$(RTL),$(CHECKS)/read_check,$$run) || { tail -n 20 $(CHECKS)/read_check/$$run.log; failed=1; }; \
	  sed -n "s/^READ CHECK: /$$run: /p" $(CHECKS)/read_check/$$run.log | grep . || failed=1; \
	done; exit $${failed:-0}

READ_CHECK_BAD_FILE := rtl/rxdm_combine.sv
READ_CHECK_BAD_COPY = $(CHECKS)/read_check_bad/$(notdir $(READ_CHECK_BAD_FILE))

read-check-bad:
	@mkdir -p $(CHECKS)/read_check_bad
	sed -f tests/cases/bad_combine_read.sed $(READ_CHECK_BAD_FILE) > $(READ_CHECK_BAD_COPY)
	! cmp -s $(READ_CHECK_BAD_FILE) $(READ_CHECK_BAD_COPY)
	! $(call read_check_run,$(patsubst $(READ_CHECK_BAD_FILE),$(READ_CHECK_BAD_COPY),$(RTL)),$(CHECKS)/read_check_bad,robust_align)
	grep -m 3 'READ CHECK FAIL: drain takes buffer 0 data without a read enabled' $(CHECKS)/read_check_bad/robust_align.log

# Estimate bank reads of the 133.3 MHz grade's payload pairs, checked by a module bound into its
# RTL or its synthesized netlist while its testbench runs. A pair whose carriers are both unused or
# reserved must leave its bank unread, and every other pair must read it. The short run has no
# such pair, and the slow-clock reset_host run has the traffic of reset_host. The errors run plays
# estimate_reads and must meet a reserved code there. A run without such a pair fails.
ESTIMATE_DESIGN = $(PART_DESIGN)
ESTIMATE_RTL ?= $(RTL)
ESTIMATE_NETLIST ?= $(SYNTH_NETLIST)
ESTIMATE_CHECKS = $(CHECKS)/estimate_check
ESTIMATE_RUNS := workload robust_align edges errors host backpressure stall reset_core reset_host collide
ESTIMATE_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ESTIMATE_DESIGN)"))["bench"]["files"]))')
ESTIMATE_BENCH_TOP = $(shell python3 -c 'import json; print(json.load(open("$(ESTIMATE_DESIGN)"))["bench"]["top"])')
ESTIMATE_PART_ONLY = $(if $(filter 2lane_fast,$(PART)),,$(error the estimate check runs on PART=2lane_fast only))

# $(call estimate_run,DESIGN_FILES,FOLDER,RUN,DEFINES): the run's own plusargs from the design
estimate_run = { printf '%s\n' $(1) $(MODELS) $(ESTIMATE_BENCH_FILES) scripts/estimate_read_check.sv > $(2)/files.f && \
  $(GATE_SIM) $(4) -f $(2)/files.f --top $(ESTIMATE_BENCH_TOP) \
  $$(python3 -c 'import json, sys; print(next(line for line in json.load(open(sys.argv[1]))["bench"]["plusargs"] if line.split()[0] == "+test=" + sys.argv[2]))' $(ESTIMATE_DESIGN) $(3)) \
  $$([ $(3) = errors ] && echo +estimate_reserved) > $(2)/$(3).log 2>&1; }

# $(call estimate_runs,DESIGN_FILES,FOLDER,DEFINES)
estimate_runs = mkdir -p $(2) && for run in $(ESTIMATE_RUNS); do \
  $(call estimate_run,$(1),$(2),$$run,$(3)) || { tail -n 20 $(2)/$$run.log; failed=1; }; \
  sed -n "s/^ESTIMATE CHECK: /$$run: /p" $(2)/$$run.log | grep . || failed=1; \
  done; exit $${failed:-0}

.PHONY: estimate-check estimate-check-rtl estimate-check-netlist estimate-check-bad

estimate-check: estimate-check-rtl estimate-check-netlist

estimate-check-rtl: $(ESTIMATE_DESIGN)
	$(ESTIMATE_PART_ONLY)
	$(call estimate_runs,$(ESTIMATE_RTL),$(ESTIMATE_CHECKS)/rtl)

estimate-check-netlist: $(ESTIMATE_DESIGN)
	$(ESTIMATE_PART_ONLY)
	test -f $(ESTIMATE_NETLIST)
	$(call estimate_runs,$(ESTIMATE_NETLIST),$(ESTIMATE_CHECKS)/netlist,+define+ESTIMATE_CHECK_NETLIST)

# The same check with a reserved code counted as used in the estimate read, on either carrier
ESTIMATE_BAD_FILE = $(PART_SRC)/rtl/rxdm_input.sv

# $(call estimate_bad_run,CARRIER)
define estimate_bad_run
mkdir -p $(ESTIMATE_CHECKS)/bad_$(1)
sed -f tests/cases/bad_estimate_read_$(1).sed $(ESTIMATE_BAD_FILE) > $(ESTIMATE_CHECKS)/bad_$(1)/rxdm_input.sv
! cmp -s $(ESTIMATE_BAD_FILE) $(ESTIMATE_CHECKS)/bad_$(1)/rxdm_input.sv
! $(call estimate_run,$(patsubst $(ESTIMATE_BAD_FILE),$(ESTIMATE_CHECKS)/bad_$(1)/rxdm_input.sv,$(ESTIMATE_RTL)),$(ESTIMATE_CHECKS)/bad_$(1),errors)
grep -m 3 'ESTIMATE CHECK FAIL: estimate bank [01] is read in the cycle of a pair with codes [0-9]* and [0-9]*, neither used' \
  $(ESTIMATE_CHECKS)/bad_$(1)/errors.log
endef

estimate-check-bad: $(ESTIMATE_DESIGN)
	$(ESTIMATE_PART_ONLY)
	$(call estimate_bad_run,first)
	$(call estimate_bad_run,second)

# Power of simulated windows at the typical corner (scripts/power.mk). The timed run takes the layout's
# typical delays from SDF with timing checks off, since timing is judged by sign-off.
TIMED_SIM = poppy sim -notimingchecks --threads $(CHECK_THREADS) --seed 1

.PHONY: scan-power glitch-power

# Scan shift of every chain at 25 MHz with random data, dumped over one more shift of the longest chain
# once all chains are full. The design starts from a random two-state value, because SRAM words that
# the shift reads before any write would otherwise hold their read data unknown for the whole window.
SCAN_POWER = $(POWER_WORK)/scan_shift
SCAN_POWER_SIM = $(GATE_SIM) --two-state=random:1 --two-state-module $(TOP) -f {files} --top {top}

scan-power:
	@mkdir -p $(SCAN_POWER)
	python3 scripts/scan_shift.py $(POWER_NETLIST) --chains $(POWER_CHAINS) --top $(TOP) --models $(MODELS) \
	  --simulator '$(SCAN_POWER_SIM)' --work $(SCAN_POWER) $(if $(POWER_SPARES),--spares $(POWER_SPARES)) \
	  --vcd $(SCAN_POWER)/shift.vcd
	python3 scripts/vcd_activity.py $(SCAN_POWER)/shift.vcd --scope scan_shift_tb.dut --out $(SCAN_POWER)/activity.txt
	$(call window_power,$(SCAN_POWER))
	sed -n '/^Group/,$$p' $(SCAN_POWER)/power.rpt
	sed -n '/^class/,/^total/p' $(SCAN_POWER)/units.txt

# One window of a testbench run, with typical delays and with none
GLITCH_WORK = $(POWER_WORK)/glitch

# $(call glitch_run,SIMULATOR,FOLDER,PLUSARGS)
glitch_run = $(1) -f $(GLITCH_WORK)/files.f --top $(BENCH_TOP) +test=$(GLITCH_TEST) +period_ns=$(POWER_PERIOD_NS) \
  +power_vcd=$(2)/window.vcd +power_from_ns=$(GLITCH_FROM_NS) +power_to_ns=$(GLITCH_TO_NS) $(3) > $(2)/sim.log 2>&1 \
  || { tail -n 20 $(2)/sim.log; exit 1; }; \
  grep '^POWER WINDOW' $(2)/sim.log; \
  python3 scripts/vcd_activity.py $(2)/window.vcd --scope $(BENCH_TOP).dut --from-ns $(GLITCH_FROM_NS) \
    --to-ns $(GLITCH_TO_NS) --out $(2)/activity.txt

glitch-power: $(if $(PART),$(PART_DESIGN))
	@mkdir -p $(GLITCH_WORK)/timed $(GLITCH_WORK)/zero_delay
	printf 'bind %s power_window window (.*);\n' $(TOP) > $(GLITCH_WORK)/bind.sv
	printf '%s\n' $(POWER_NETLIST) $(MODELS) $(POWER_BENCH) scripts/power_window.sv $(GLITCH_WORK)/bind.sv \
	  > $(GLITCH_WORK)/files.f
	$(call window_delays,$(GLITCH_WORK)/timed/typical.sdf)
	$(call glitch_run,$(TIMED_SIM),$(GLITCH_WORK)/timed,+power_sdf=$(GLITCH_WORK)/timed/typical.sdf)
	$(call glitch_run,$(GATE_SIM),$(GLITCH_WORK)/zero_delay)
	$(call window_power,$(GLITCH_WORK)/timed)
	$(call window_power,$(GLITCH_WORK)/zero_delay)
	python3 scripts/glitch_share.py $(GLITCH_WORK)/zero_delay $(GLITCH_WORK)/timed --units $(GLITCH_UNITS) \
	  | tee $(GLITCH_WORK)/glitch_share.txt

# Bench runs of a final netlist with every SRAM macro pin dumped throughout, for macro-power in
# scripts/power.mk. The design starts from a random two-state value, as in sign-off's own run, so
# that no data pin toggles through x. Each run takes one thread, because the simulator runs it
# serially anyway, and the workload and host runs of two layouts can then go side by side.
MACRO_LAYOUT ?= $(BUILD)
MACRO_NETLIST ?= $(MACRO_LAYOUT)/final.v
MACRO_WORK ?= build/power/$(notdir $(MACRO_LAYOUT))/macros
MACRO_LIBS := $(addprefix $(KIT_REF)/sg13g2_sram/lib/, RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib \
  RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib)
MACRO_THREADS := 1
MACRO_SIM = poppy sim -nospecify --threads $(MACRO_THREADS) --seed 1 --two-state=random:1 --two-state-module $(TOP)

# Release 2.0 runs the bench with the measurement marks of release 2.1, as its sign-off windows do.
MACRO_SOURCE := $(if $(filter 2lane,$(PART)),$(MARKS_DIR),$(PART_DIR))
MACRO_DESIGN := $(if $(PART),$(MACRO_SOURCE)/design.json,design.json)
MACRO_BENCH := $(if $(PART),$(MACRO_SOURCE)/src/tb/rxdm_tb.sv,$(BENCH_FILES))

$(MACRO_WORK)/files.f: $(MACRO_NETLIST) $(MACRO_DESIGN)
	@mkdir -p $(@D)
	python3 scripts/macro_power.py dump --netlist $(MACRO_NETLIST) --liberty $(MACRO_LIBS) --top $(TOP) \
	  --scope $(BENCH_TOP).dut --out $(@D)/macro_dump.sv
	printf '%s\n' $(MACRO_NETLIST) $(MODELS) $(MACRO_BENCH) $(@D)/macro_dump.sv > $@

$(MACRO_WORK)/%.vcd: $(MACRO_WORK)/files.f
	$(MACRO_SIM) -f $< --top $(BENCH_TOP) +test=$* +period_ns=$(POWER_PERIOD_NS) +macro_vcd=$@ \
	  > $(MACRO_WORK)/$*.log 2>&1 || { tail -n 20 $(MACRO_WORK)/$*.log; exit 1; }
	grep '^FIGURE .*_ns ' $(MACRO_WORK)/$*.log
	grep '^BENCH PASS' $(MACRO_WORK)/$*.log
