# Tool commands for the Makefile

# Thread counts are pinned, so runs are repeatable and fit a shared machine.
SYNTH_THREADS := 8
PNR_THREADS := 8
EQUIV_THREADS := 8

# synthesis
# $(call synth_run,NETLIST,STAGE_FOLDER,REPORT_FOLDER,SDC,RTL_FILES,LOG), top $(TOP)
SYNTH_VERSION = $(shell gatesyn --version)
# $(call unit_count_run,FOLDER,SDC,RTL_FILES,LOG): cells by module, the same synthesis with every module kept
unit_count_run = SYNTH_UNITS=1 SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_TOP=$(TOP) gatesyn tools/synth.tcl $(1)/units.v $(1)/stages $(1)/reports $(2) $(3) \
  2> $(4) || { tail -n 20 $(4); exit 1; }; \
  awk '/^=== /{ module = $$2 } / cells$$/{ print module, $$1 }' $(1)/reports/cells.txt > $(1)/module_cells.txt
synth_run = SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_TOP=$(TOP) gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) $(5) 2> $(6) || { tail -n 20 $(6); exit 1; }

# place and route, one stage script a call
# $(call pnr_run,SCRIPT,LOG)
PNR_VERSION = $(shell laypnr -version)
pnr_run = laypnr -exit -no_init -no_splash -threads $(PNR_THREADS) -log $(2) $(1) > /dev/null || { tail -n 20 $(2); exit 1; }

# equivalence of a netlist with the RTL, scan held off
# $(call equiv_run,NETLIST,WORK_FOLDER,STAGE_FOLDER,LOG[,DESIGN_JSON])
EQUIV_BUDGET_S := 600
equiv_run = python3 tools/eqcheck.py $(1) --work $(2) --hints $(3) --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET_S) \
  $(if $(5),--design $(5)) \
  > $(4) 2>&1 || { tail -n 20 $(4); exit 1; }; tail -n 1 $(4)

# $(call equiv_golden_run,NETLIST,WORK_FOLDER,GOLDEN_NETLIST,LOG,DESIGN_JSON): the same against a synthesized netlist,
# register by register
equiv_golden_run = python3 tools/eqcheck.py $(1) --work $(2) --golden $(3) --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET_S) \
  --design $(5) > $(4) 2>&1 || { tail -n 20 $(4); exit 1; }; tail -n 1 $(4)

# synthesis of a metal-only change onto the given spare-cell types
# $(call spare_synth_run,NETLIST,TOP,CELLS,RTL_FILES,LOG)
spare_synth_run = gatesyn tools/spare_synth.tcl $(1) $(2) "$(3)" $(4) > $(5) 2>&1 || { tail -n 20 $(5); exit 1; }
