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

# The errors run passes on the RTL and fails on the copies with the mask
# applied one cycle early or late, in Verilator, the simulator (sim) or both.
MASK_SIMULATORS ?= verilator

.PHONY: mask-faults
mask-faults:
	MASK_PERIODS="$(BENCH_PERIODS)" MASK_SIMULATORS="$(MASK_SIMULATORS)" tests/mask/mask_faults.sh

# the power tests' planted faults and the bench with the bound checks
.PHONY: unit-power-faults-periods unit-power-bench-periods
unit-power-faults-periods:
	POWER_PERIODS="$(BENCH_PERIODS)" POWER_BUILD=build/unit/power-periods tests/unit/power_test.sh faults

unit-power-bench-periods:
	POWER_PERIODS="$(BENCH_PERIODS)" POWER_BUILD=build/unit/power-periods tests/unit/power_test.sh bench
