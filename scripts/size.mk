# Sign-off's size check on every configuration, each with the netlist that it names

SIZE_CONFIGS := $(sort $(filter-out %.limits.toml,$(wildcard signoff/*.toml signoff/windows/*.toml)))
SIZE_OUT := build/signoff/size

.PHONY: size-check
size-check:
	$(MAKE) synth eco-synth metal1-synth spare-source
	$(MAKE) PART=2lane synth marks-source
	$(MAKE) PART=2lane_power synth
	$(MAKE) PART=2lane_fast synth
	$(if $(wildcard one_lane/one_lane.mk),$(MAKE) PART=1lane synth)
	@mkdir -p $(SIZE_OUT)
	for config in $(SIZE_CONFIGS); do \
	  name=$$(basename $$config .toml); \
	  signoff run $$config --only size --out $(SIZE_OUT)/$$name -j 2 > $(SIZE_OUT)/$$name.txt || { tail -n 5 $(SIZE_OUT)/$$name.txt; exit 1; }; \
	  printf '%-36s %s  %s\n' $$name "$$(grep -E '^(PASS|FAIL) +size' $(SIZE_OUT)/$$name.txt | cut -c1-40)" \
	    "$$(grep -o 'synth_cells=[0-9]*' $(SIZE_OUT)/$$name.txt)"; \
	  grep -qE '^PASS +size' $(SIZE_OUT)/$$name.txt; \
	done | tee $(SIZE_OUT)/summary.txt
	test $$(grep -c 'PASS' $(SIZE_OUT)/summary.txt) -eq $(words $(SIZE_CONFIGS))
