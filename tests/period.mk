# Testbench checks at the core periods of both grades: 8.0 ns and 6.666 ns

BENCH_PERIODS ?= 8.0 6.666

# every run of the top's bench at each period, in Verilator
.PHONY: bench-periods
bench-periods:
	@status=0; \
	for period in $(BENCH_PERIODS); do \
	  tests/run_bench.sh --period $$period verilator || status=1; \
	done; \
	exit $$status
