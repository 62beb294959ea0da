# Power of a routed layout by unit and by clock gate from a sign-off run folder, and of simulated windows
# at the typical corner. The layout and the run folder are variables, for example
#   make PART=2lane REV=B POWER_RUN=build/signoff/rxdm_2lane_revb power-units

POWER_LAYOUT ?= $(BUILD)
POWER_RUN ?= build/signoff/$(notdir $(BUILD))
POWER_NETLIST ?= $(POWER_LAYOUT)/final.v
POWER_CHAINS ?= $(POWER_LAYOUT)/scan_chains.json
POWER_SPARES ?= $(wildcard $(POWER_LAYOUT)/spare_plan.json)
POWER_ODB ?= $(POWER_RUN)/layout/final.odb
POWER_SPEF ?= $(POWER_RUN)/parasitics/typ_1p20V_25C.spef
POWER_WORK ?= build/power/$(notdir $(POWER_LAYOUT))
POWER_THREADS := 4

# Liberty files of sign-off's power run (typical cells and its SRAM copies), as its power.tcl lists them
POWER_LIBS = $(shell sed -n 's/^set ::so::libs \[list \(.*\)\]$$/\1/p' $(POWER_RUN)/power/power.tcl | tr -d '"')

POWER_UNITS = python3 scripts/power_units.py --netlist $(POWER_NETLIST) --top $(TOP) --liberty $(POWER_LIBS) \
  $(if $(POWER_SPARES),--spares $(POWER_SPARES))

# OpenROAD on the sign-off run's layout, typical parasitics, drivers and loads
WINDOW_POWER = POWER_SIGNOFF_TCL=$(POWER_RUN)/power/power.tcl POWER_ODB=$(POWER_ODB) POWER_SPEF=$(POWER_SPEF) \
  POWER_PORTS_SDC=$(POWER_RUN)/power/ports.sdc POWER_THREADS=$(POWER_THREADS) \
  openroad -no_splash -no_init -threads $(POWER_THREADS) -exit scripts/window_power.tcl

# $(call window_power,FOLDER): power of FOLDER/activity.txt, in total and by unit
window_power = POWER_ACTIVITY=$(1)/activity.txt POWER_OUT=$(1) $(WINDOW_POWER) > $(1)/power.log 2>&1 \
  || { tail -n 20 $(1)/power.log; exit 1; }; \
  $(POWER_UNITS) $(1)/instances.tsv --power-report $(1)/power.rpt --out $(1)/units.tsv > $(1)/units.txt \
  || { cat $(1)/units.txt; exit 1; }

# $(call window_delays,SDF): typical delays of the layout for a timed simulation
window_delays = POWER_SDF_OUT=$(1) $(WINDOW_POWER) > $(1).log 2>&1 || { tail -n 20 $(1).log; exit 1; }

# Glitch window of the two-lane part. In its edges run the first payload symbol carries 4096-QAM on the
# lower 1,024 carriers, one pair a cycle from 62,068 ns, and the window lies inside that half.
GLITCH_TEST ?= edges
GLITCH_FROM_NS ?= 62400
GLITCH_TO_NS ?= 65400
GLITCH_UNITS ?= u_lane0 u_lane1
POWER_PERIOD_NS ?= 8.51
POWER_BENCH ?= $(if $(PART),$(PART_SRC)/tb/rxdm_tb.sv,$(BENCH_FILES))

.PHONY: power-units power-units-bad clock-gates clock-gates-bad

power-units:
	@mkdir -p $(POWER_WORK)
	$(POWER_UNITS) $(POWER_RUN)/power/instances.tsv --report $(POWER_RUN)/report.json --out $(POWER_WORK)/units.tsv \
	  | tee $(POWER_WORK)/units.txt

# A power table with a figure that is not a number, and one with an instance that the netlist lacks
power-units-bad:
	@mkdir -p $(POWER_WORK)/bad
	sed -f tests/cases/bad_power_figure.sed $(POWER_RUN)/power/instances.tsv > $(POWER_WORK)/bad/figure.tsv
	! $(POWER_UNITS) $(POWER_WORK)/bad/figure.tsv --report $(POWER_RUN)/report.json > $(POWER_WORK)/bad/figure.txt
	grep '^FAIL .*line 2: a power figure is not a number' $(POWER_WORK)/bad/figure.txt
	sed -f tests/cases/bad_power_instance.sed $(POWER_RUN)/power/instances.tsv > $(POWER_WORK)/bad/instance.tsv
	! $(POWER_UNITS) $(POWER_WORK)/bad/instance.tsv --report $(POWER_RUN)/report.json > $(POWER_WORK)/bad/instance.txt
	grep '^FAIL instance u_lane9.ghost .* is missing from the netlist' $(POWER_WORK)/bad/instance.txt

CLOCK_GATES = python3 scripts/clock_gates.py --netlist $(POWER_NETLIST) --top $(TOP) --liberty $(POWER_LIBS) \
  --command $(POWER_RUN)/activity/run.log.cmd --report $(POWER_RUN)/report.json $(if $(POWER_SPARES),--spares $(POWER_SPARES))

clock-gates:
	@mkdir -p $(POWER_WORK)
	$(CLOCK_GATES) $(POWER_RUN)/activity/activity.tcl | tee $(POWER_WORK)/clock_gates.txt

# The same activity without the gated clock of the estimator's gate
clock-gates-bad:
	@mkdir -p $(POWER_WORK)/bad
	sed -f tests/cases/bad_gate_activity.sed $(POWER_RUN)/activity/activity.tcl > $(POWER_WORK)/bad/activity.tcl
	! cmp -s $(POWER_RUN)/activity/activity.tcl $(POWER_WORK)/bad/activity.tcl
	! $(CLOCK_GATES) $(POWER_WORK)/bad/activity.tcl > $(POWER_WORK)/bad/clock_gates.txt
	grep '^FAIL no activity for GCLK of u_chest.u_clock_gate.u_cell' $(POWER_WORK)/bad/clock_gates.txt

# After glitch-power: its zero-delay dump cut off before the window's end, and its activity with every
# second net left out
GLITCH_BAD = $(POWER_WORK)/glitch/bad

.PHONY: glitch-power-bad
glitch-power-bad:
	@mkdir -p $(GLITCH_BAD)
	awk '/^#/ && substr($$0, 2) + 0 > ($(GLITCH_FROM_NS) + $(GLITCH_TO_NS)) * 500 { exit } { print }' \
	  $(POWER_WORK)/glitch/zero_delay/window.vcd > $(GLITCH_BAD)/window.vcd
	! python3 scripts/vcd_activity.py $(GLITCH_BAD)/window.vcd --scope $(BENCH_TOP).dut --from-ns $(GLITCH_FROM_NS) \
	  --to-ns $(GLITCH_TO_NS) --out $(GLITCH_BAD)/cut.txt > $(GLITCH_BAD)/vcd.txt
	grep '^FAIL the VCD ends at .* before the window' $(GLITCH_BAD)/vcd.txt
	sed '3~2d' $(POWER_WORK)/glitch/zero_delay/activity.txt > $(GLITCH_BAD)/activity.txt
	! POWER_ACTIVITY=$(GLITCH_BAD)/activity.txt POWER_OUT=$(GLITCH_BAD) $(WINDOW_POWER) > $(GLITCH_BAD)/power.txt 2>&1
	grep '^FAIL only .* of the pins take the simulated activity' $(GLITCH_BAD)/power.txt

# Power of the SRAM macros edge by edge over each window, beside sign-off's power run of the same
# window, for example make -j 2 PART=2lane_power REV=A macro-power. The dumps come from tools/checks.mk.
MACRO_WINDOW_RUNS ?= build/signoff/windows
MACRO_WINDOWS := full maps idle
macro_test = $(if $(filter idle,$(1)),host,workload)

# $(call macro_power,LIBS,DUMP,WINDOW,OUT)
macro_power = python3 scripts/macro_power.py power $(2) --netlist $(MACRO_NETLIST) --liberty $(1) --scope $(BENCH_TOP).dut \
  --log $(MACRO_WORK)/$(call macro_test,$(3)).log --window $(3) --run $(MACRO_WINDOW_RUNS)/$(notdir $(MACRO_LAYOUT))_$(3) \
  --out $(4).tsv > $(4).txt

# $(call macro_window,WINDOW)
macro_window = $(call macro_power,$(MACRO_LIBS),$(MACRO_WORK)/$(call macro_test,$(1)).vcd,$(1),$(MACRO_WORK)/$(1)) \
  || { cat $(MACRO_WORK)/$(1).txt; exit 1; }; \
  sed -n '/^window/,/^block/p' $(MACRO_WORK)/$(1).txt

.PHONY: macro-power macro-power-bad

macro-power: $(MACRO_WORK)/workload.vcd $(MACRO_WORK)/host.vcd
	$(call macro_window,full)
	$(call macro_window,maps)
	$(call macro_window,idle)
	grep -h '^SUMMARY' $(foreach window,$(MACRO_WINDOWS),$(MACRO_WORK)/$(window).txt)

# The idle window on broken inputs: a Liberty file with a leakage group that the script does not
# model, a dump line that cannot be read, a dump without one macro's A_REN, and the dump cut 10 us
# before the window's end (its times are in ps)
MACRO_BAD = $(MACRO_WORK)/bad
MACRO_BAD_LIB = $(MACRO_BAD)/$(notdir $(firstword $(MACRO_LIBS)))

macro-power-bad: $(MACRO_WORK)/host.vcd
	@mkdir -p $(MACRO_BAD)
	sed -f tests/cases/bad_macro_liberty.sed $(firstword $(MACRO_LIBS)) > $(MACRO_BAD_LIB)
	! cmp -s $(firstword $(MACRO_LIBS)) $(MACRO_BAD_LIB)
	! $(call macro_power,$(MACRO_BAD_LIB) $(wordlist 2,3,$(MACRO_LIBS)),$<,idle,$(MACRO_BAD)/liberty)
	grep '^FAIL .* line [0-9]*: group leakage_power() is not handled' $(MACRO_BAD)/liberty.txt
	sed -f tests/cases/bad_macro_dump_line.sed $< > $(MACRO_BAD)/line.vcd
	! $(call macro_power,$(MACRO_LIBS),$(MACRO_BAD)/line.vcd,idle,$(MACRO_BAD)/line)
	grep "^FAIL .* line [0-9]*: cannot read 'b0101'" $(MACRO_BAD)/line.txt
	sed -f tests/cases/bad_macro_dump_pin.sed $< > $(MACRO_BAD)/pin.vcd
	! $(call macro_power,$(MACRO_LIBS),$(MACRO_BAD)/pin.vcd,idle,$(MACRO_BAD)/pin)
	grep '^FAIL pin A_REN of u_tmap_ram0.u_macro never appears in the dump' $(MACRO_BAD)/pin.txt
	end_ns=$$(sed -n 's/^FIGURE idle_end_ns //p' $(MACRO_WORK)/host.log); \
	  awk -v limit=$$(( (end_ns - 10000) * 1000 )) '/^#/ && substr($$0, 2) + 0 > limit { exit } { print }' $< \
	  > $(MACRO_BAD)/cut.vcd
	! $(call macro_power,$(MACRO_LIBS),$(MACRO_BAD)/cut.vcd,idle,$(MACRO_BAD)/cut)
	grep "^FAIL the dump ends at .* before the window's end" $(MACRO_BAD)/cut.txt
