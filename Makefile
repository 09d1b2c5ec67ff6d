# -----------------------------------------------------------------------------
# Makefile
# Build, test and sign-off entry points
# -----------------------------------------------------------------------------

SHELL        := /bin/bash
.SHELLFLAGS  := -eu -o pipefail -c
BUILD        ?= build
THREADS      ?= 8

.PHONY: all ci signoff bench bench-slice mutants early lint help

all: ci

help:
	@echo "make ci          checks that CI runs on every landing"
	@echo "make signoff     both levels to GDS, signoff and the project's checks"
	@echo "make bench       top bench through signoff (lock, design, bench)"
	@echo "make model       Murphi models (outside CI)"
	@echo "make trace-match window-update port traces against the first trial RTL"
	@echo "make mutant-proofs equivalence proofs of the bench's surviving mutants"

# -----------------------------------------------------------------------------
# Function
# -----------------------------------------------------------------------------

bench:
	signoff run signoff/rob_top.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/top_bench

bench-slice:
	signoff run signoff/rob_slice.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/slice_bench

mutants:
	signoff run signoff/rob_slice.toml --only mutants -j $(THREADS) --out $(BUILD)/signoff/slice_mutants
	signoff run signoff/rob_top.toml --only mutants -j $(THREADS) --out $(BUILD)/signoff/top_mutants

# -----------------------------------------------------------------------------
# Included stages
# -----------------------------------------------------------------------------

include model/model.mk
include flow/flow.mk
include tests/trace/trace.mk
include tests/xcheck/xcheck.mk
include tests/scan/scan.mk
include tests/flat/flat.mk
include tests/bench/bench.mk
include tests/throughput/throughput.mk
include tests/loop/loop.mk
include tests/mutants/mutants.mk
include eco/eco.mk
include flow/handoff.mk

# -----------------------------------------------------------------------------
# CI
# -----------------------------------------------------------------------------

ci:
	bash scripts/ci_checks.sh

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

signoff:
	bash scripts/signoff_all.sh
