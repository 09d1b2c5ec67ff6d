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

# Bad inputs: a miss that the open list lacks, a run that failed and a log
# without its window line must each fail the judgement.
throughput-long-selftest:
	rm -rf $(THROUGHPUT_BUILD)/selftest
	mkdir -p $(THROUGHPUT_BUILD)/selftest
	printf 'FIGURE mpps 899.9\nworkload: 55987 packets in 56000 cycles, 13 in_tready low cycles, latency max 84\nBENCH PASS\n' \
	  > $(THROUGHPUT_BUILD)/selftest/miss.log
	printf 'FIGURE mpps 900.1\nworkload: 56000 packets in 56000 cycles, 0 in_tready low cycles, latency max 84\nBENCH FAIL\n' \
	  > $(THROUGHPUT_BUILD)/selftest/failed.log
	printf 'FIGURE mpps 900.1\nBENCH PASS\n' > $(THROUGHPUT_BUILD)/selftest/unparsed.log
	printf '[[open]]\nkey = "long_rate_depth20"\nreason = "self-test"\n' > $(THROUGHPUT_BUILD)/selftest/open.toml
	for log in miss failed unparsed; do \
	  if python3 tests/throughput/long_runs.py --open $(THROUGHPUT_BUILD)/selftest/open.toml \
	       --logs 8:1:$(THROUGHPUT_BUILD)/selftest/$$log.log > $(THROUGHPUT_BUILD)/selftest/$$log.out; then \
	    echo "throughput self-test: $$log passed the judgement"; exit 1; fi; \
	  grep -q '^THROUGHPUT FAIL' $(THROUGHPUT_BUILD)/selftest/$$log.out; \
	done
	python3 tests/throughput/long_runs.py --open $(THROUGHPUT_BUILD)/selftest/open.toml \
	  --logs 20:1:$(THROUGHPUT_BUILD)/selftest/miss.log | grep -q '^THROUGHPUT OPEN'
	@echo "throughput self-test: pass"
