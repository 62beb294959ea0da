# Pin comparison of revisions A and B, and its run on a pair of DEFs with one west pin moved

PINS_A ?= build/rxdm/final.def
PINS_B ?= build/rxdm_revb/final.def

.PHONY: pins pins-bad

pins:
	python3 scripts/compare_pins.py $(PINS_A) $(PINS_B)

pins-bad:
	@mkdir -p build/checks
	! python3 scripts/compare_pins.py tests/cases/bad_pins_a.def tests/cases/bad_pins_b.def > build/checks/pins_bad.txt
	grep '^FAIL fft_ready: west pin differs' build/checks/pins_bad.txt
