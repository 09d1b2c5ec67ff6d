# -----------------------------------------------------------------------------
# bench.mk
# Top-level testbench at both ends of the ingress depth range
# -----------------------------------------------------------------------------

.PHONY: bench-depth

BENCH_DEPTHS      := 8 20
BENCH_DEPTH_BUILD  = $(BUILD)/bench_depth

bench-depth: $(addprefix bench-depth-,$(BENCH_DEPTHS))

# Verilator applies -G to the top module alone and takes no defparam below one
# level, so each depth is built from a copy of the RTL with the rob_slice
# default rewritten. The grep fails the target when the rewrite missed.
bench-depth-%:
	rm -rf $(BENCH_DEPTH_BUILD)/$*
	mkdir -p $(BENCH_DEPTH_BUILD)/$*/rtl/macros
	cp rtl/*.sv $(BENCH_DEPTH_BUILD)/$*/rtl/
	cp rtl/macros/*.sv $(BENCH_DEPTH_BUILD)/$*/rtl/macros/
	sed -i 's/^\(  parameter int INGRESS_DEPTH = \)[0-9]\+$$/\1$*/' $(BENCH_DEPTH_BUILD)/$*/rtl/rob_slice.sv
	grep -qx '  parameter int INGRESS_DEPTH = $*' $(BENCH_DEPTH_BUILD)/$*/rtl/rob_slice.sv
	RTL=$(BENCH_DEPTH_BUILD)/$*/rtl BUILD=$(BENCH_DEPTH_BUILD)/$* JOBS=$(THREADS) \
	  PLUSARGS=+ingress_depth=$* sh tb/run.sh
