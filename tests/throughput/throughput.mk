# -----------------------------------------------------------------------------
# throughput.mk
# Long workload runs and their self-test
# -----------------------------------------------------------------------------

.PHONY: throughput-long throughput-seeds throughput-long-selftest

THROUGHPUT_BUILD  = $(BUILD)/throughput

throughput-long:
	python3 tests/throughput/long_runs.py --build $(THROUGHPUT_BUILD) --jobs $(THREADS)

# Fifty seeds of the bench's own window of 4,000 cycles
throughput-seeds:
	python3 tests/throughput/long_runs.py --build $(THROUGHPUT_BUILD)/seeds --jobs $(THREADS) \
	  --key seed_rate --cycles 4000 --min-packets 3900 --seeds $(shell seq 1 50)

# Self-test against the open list's own saturation rule, with one listed row
# of its own. Each bad log must fail the judgement with its own message, and
# the good one, at the row's bound and the rule's busy cycles, stays open.
SELFTEST = $(THROUGHPUT_BUILD)/selftest

throughput-long-selftest:
	rm -rf $(SELFTEST)
	mkdir -p $(SELFTEST)
	cp tests/throughput/open.toml $(SELFTEST)/open.toml
	printf '\n[[open]]\nkey = "selftest_depth20"\nlowest_mpps = 899.88\nreason = "self-test"\n' \
	  >> $(SELFTEST)/open.toml
	busy=$$(python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["saturated"]["busy_cycles"])' \
	  tests/throughput/open.toml) && \
	window='workload: %s packets in 56000 cycles, %s in_tready low cycles, latency max 84\n' && \
	refusal='workload: first refusal in cycle 30000, after %s cycles with a release beat in each\n' && \
	{ printf "FIGURE mpps 899.9\n$$window$$refusal""BENCH PASS\n" 55987 13 200; } > $(SELFTEST)/unlisted.log && \
	{ printf "FIGURE mpps 900.1\n$$window""BENCH FAIL\n" 56000 0; } > $(SELFTEST)/failed.log && \
	{ printf 'FIGURE mpps 900.1\nBENCH PASS\n'; } > $(SELFTEST)/unparsed.log && \
	{ printf "FIGURE mpps 899.9\n$$window$$refusal""BENCH PASS\n" 55986 14 200; } > $(SELFTEST)/below_bound.log && \
	{ printf "FIGURE mpps 899.9\n$$window$$refusal""BENCH PASS\n" 55987 13 $$((busy - 1)); } > $(SELFTEST)/few_busy.log && \
	{ printf "FIGURE mpps 899.9\n$$window""BENCH PASS\n" 55987 13; } > $(SELFTEST)/no_refusal.log && \
	{ printf "FIGURE mpps 899.9\n$$window$$refusal""BENCH PASS\n" 55987 13 $$busy; } > $(SELFTEST)/good.log
	for case in 'unlisted:8:not on the open list' 'failed:20:did not end in BENCH PASS' \
	    'unparsed:20:no single rate and window line' 'below_bound:20:below the open bound' \
	    'few_busy:20:of a saturated bus' 'no_refusal:20:without a refusal line'; do \
	  log=$${case%%:*}; rest=$${case#*:}; depth=$${rest%%:*}; message=$${rest#*:}; \
	  if python3 tests/throughput/long_runs.py --open $(SELFTEST)/open.toml --key selftest \
	       --logs $$depth:1:$(SELFTEST)/$$log.log > $(SELFTEST)/$$log.out; then \
	    echo "throughput self-test: $$log passed the judgement"; exit 1; fi; \
	  grep -q '^THROUGHPUT FAIL' $(SELFTEST)/$$log.out && grep -qF "$$message" $(SELFTEST)/$$log.out || \
	    { echo "throughput self-test: $$log did not fail with '$$message'"; cat $(SELFTEST)/$$log.out; exit 1; }; \
	  echo "throughput self-test: $$log fails as it should"; \
	done
	python3 tests/throughput/long_runs.py --open $(SELFTEST)/open.toml --key selftest \
	  --logs 20:1:$(SELFTEST)/good.log > $(SELFTEST)/good.out
	grep -q '^THROUGHPUT OPEN' $(SELFTEST)/good.out
	@echo "throughput self-test: pass"
