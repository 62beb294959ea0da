# Changed masks of the metal-only ECO, from a layer-by-layer XOR of the old and new GDS

MASK_BASE ?= $(or $(BASE),build/rxdm)
MASK_OLD ?= $(MASK_BASE)_spare/final.gds
MASK_NEW ?= $(MASK_BASE)_metal1/final.gds
MASK_OUT ?= $(MASK_BASE)_metal1/mask_diff.txt
MASK_LIST ?= $(basename $(MASK_OUT))_masks.txt
MASK_CHECKS ?= build/checks/masks/$(notdir $(MASK_BASE))

# The kit's 512x32 SRAM layout carries 235/4, which the kit's layer map does not name.
MASK_OPTIONS := --threads 4 --allow-unnamed 235/4

.PHONY: mask-diff mask-diff-bad mask-diff-metal

mask-diff:
	python3 scripts/mask_diff.py $(MASK_OLD) $(MASK_NEW) --out $(MASK_OUT) --masks $(MASK_LIST) $(MASK_OPTIONS)

# The spare cells of release 1.2 add devices, so the check must name base layers.
MASK_BAD_OLD ?= $(MASK_BASE)_eco1/final.gds
MASK_BAD_NEW ?= $(MASK_BASE)_spare/final.gds

mask-diff-bad:
	@mkdir -p $(MASK_CHECKS)
	! python3 scripts/mask_diff.py $(MASK_BAD_OLD) $(MASK_BAD_NEW) --out $(MASK_CHECKS)/bad.txt $(MASK_OPTIONS)
	grep '^FAIL base layers changed: .*\bActiv\b' $(MASK_CHECKS)/bad.txt

# One Metal3 rectangle added to release 1.1's layout must give Metal3 alone.
MASK_EDIT_BASE ?= $(MASK_BASE)_eco1/final.gds

mask-diff-metal:
	@mkdir -p $(MASK_CHECKS)
	python3 tests/cases/metal_only_edit.py $(MASK_EDIT_BASE) $(MASK_CHECKS)/metal_only_edit.gds
	python3 scripts/mask_diff.py $(MASK_EDIT_BASE) $(MASK_CHECKS)/metal_only_edit.gds \
	  --out $(MASK_CHECKS)/metal.txt --masks $(MASK_CHECKS)/metal_masks.txt $(MASK_OPTIONS)
	grep -x 'PASS changed masks: Metal3' $(MASK_CHECKS)/metal.txt
	test "$$(cat $(MASK_CHECKS)/metal_masks.txt)" = Metal3
