# -----------------------------------------------------------------------------
# trace.mk
# Trace match of the window update
# -----------------------------------------------------------------------------

.PHONY: trace-match trace-match-selftest

trace-match:
	bash tests/trace/trace_match.sh

trace-match-selftest:
	bash tests/trace/selftest.sh
