# -----------------------------------------------------------------------------
# xcheck.mk
# Four-state reset simulation
# -----------------------------------------------------------------------------

.PHONY: xcheck xcheck-selftest

xcheck:
	bash tests/xcheck/xcheck.sh

xcheck-selftest:
	bash tests/xcheck/selftest.sh
