# Simulator command lines for the testbench

BENCH_TOP = prd_tb
BENCH_FILES = tb/prd_tb.f
BENCH_BUILD = build/tb

SIM_RUN = poppy sim --threads 2 -f $(BENCH_FILES) --top $(BENCH_TOP) --timescale 1ns/1ps

# The first error ends the run, for copies that only have to fail.
SIM_RUN_FIRST_ERROR = $(SIM_RUN) --stop-after-errors 1

# Verilator stands in for the sign-off command's own bench build.
VERILATOR_BUILD = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY \
  --timescale 1ns/1ps -f $(BENCH_FILES) --top-module $(BENCH_TOP) -Mdir $(BENCH_BUILD)/verilator -j 2
VERILATOR_RUN = $(BENCH_BUILD)/verilator/V$(BENCH_TOP)

sim-command-%:
	@echo '$($*)'
