# -----------------------------------------------------------------------------
# flat.mk
# Flat timing across both levels
# -----------------------------------------------------------------------------

.PHONY: flat-timing flat-timing-selftest

flat-timing:
	bash tests/flat/flat_timing.sh

flat-timing-selftest:
	bash tests/flat/selftest.sh

.PHONY: flat-hold-pins-selftest
flat-hold-pins-selftest:
	bash tests/flat/hold_pins_selftest.sh
