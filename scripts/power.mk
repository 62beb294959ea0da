# Power of a routed layout by unit and by clock gate, from a sign-off run folder. The layout and the run
# folder are variables, for example
#   make PART=2lane REV=B POWER_RUN=build/signoff/rxdm_2lane_revb power-units

POWER_LAYOUT ?= $(BUILD)
POWER_RUN ?= build/signoff/$(notdir $(BUILD))
POWER_NETLIST ?= $(POWER_LAYOUT)/final.v
POWER_SPARES ?= $(wildcard $(POWER_LAYOUT)/spare_plan.json)
POWER_WORK ?= build/power/$(notdir $(POWER_LAYOUT))

# Liberty files of sign-off's power run (typical cells and its SRAM copies), as its power.tcl lists them
POWER_LIBS = $(shell sed -n 's/^set ::so::libs \[list \(.*\)\]$$/\1/p' $(POWER_RUN)/power/power.tcl | tr -d '"')

POWER_UNITS = python3 scripts/power_units.py --netlist $(POWER_NETLIST) --top $(TOP) --liberty $(POWER_LIBS) \
  $(if $(POWER_SPARES),--spares $(POWER_SPARES))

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
