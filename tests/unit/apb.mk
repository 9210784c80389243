# APB bridge unit test against a core reset split across its pclk registers

include tools/unit.mk

VERILATOR ?= verilator

APB_UNIT_BUILD ?= build/unit/apb
APB_UNIT_PERIODS ?= 8.0 6.666
APB_UNIT_RTL ?= rtl/prd_sync.sv rtl/prd_reset_sync.sv rtl/prd_reset_seen.sv rtl/prd_apb.sv
APB_UNIT_SOURCES = $(APB_UNIT_RTL) tests/unit/prd_apb_split_tb.sv
APB_UNIT_OPTIONS := --timescale 1ns/1ps --top-module prd_apb_split_tb

.PHONY: unit-apb unit-apb-verilator unit-apb-simulator
unit-apb: unit-apb-verilator unit-apb-simulator

$(APB_UNIT_BUILD)/verilator/prd_apb_split_tb: $(APB_UNIT_SOURCES)
	mkdir -p $(@D)
	$(VERILATOR) --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style $(APB_UNIT_OPTIONS) \
	  -Mdir $(@D) -o prd_apb_split_tb $(APB_UNIT_SOURCES) > $(@D)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(@D)/build.log; exit 1; }

# A run that ends without its PASS line fails, whatever its exit code.
apb_unit_result = \
  if grep -q '^PASS\|^FAIL' $$log; then grep -h '^PASS\|^FAIL' $$log | sed 's/^/$1 /'; \
  else echo "$1 FAIL prd_apb split at $$period ns: no result line, $$log ends with"; tail -4 $$log; fi; \
  grep -q '^PASS' $$log || status=1

unit-apb-verilator: $(APB_UNIT_BUILD)/verilator/prd_apb_split_tb
	@status=0; \
	for period in $(APB_UNIT_PERIODS); do \
	  log=$(APB_UNIT_BUILD)/verilator-$$period.log; \
	  $< +period_ns=$$period > $$log 2>&1 || status=1; \
	  $(call apb_unit_result,verilator); \
	done; \
	exit $$status

unit-apb-simulator: $(APB_UNIT_SOURCES)
	@mkdir -p $(APB_UNIT_BUILD); \
	status=0; \
	for period in $(APB_UNIT_PERIODS); do \
	  log=$(APB_UNIT_BUILD)/simulator-$$period.log; \
	  $(SIMULATE) $(APB_UNIT_OPTIONS) $(APB_UNIT_SOURCES) +period_ns=$$period > $$log 2>&1 || status=1; \
	  $(call apb_unit_result,simulator); \
	done; \
	exit $$status
