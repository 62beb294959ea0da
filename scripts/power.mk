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
