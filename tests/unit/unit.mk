# Antenna partition unit test

include tools/unit.mk

PYTHON ?= python3
VERILATOR ?= verilator

UNIT_BUILD := build/unit
UNIT_VECTORS := $(UNIT_BUILD)/vectors
UNIT_CASES := mixed fast full saturate reset
UNIT_LANES := 1 5 6

UNIT_RTL := \
  rtl/kit/ihp/prd_clkgate.sv \
  rtl/kit/ihp/prd_sram_1p512x32.sv \
  rtl/prd_ant_input.sv \
  rtl/prd_lane.sv \
  rtl/prd_flush.sv \
  rtl/prd_diff.sv \
  rtl/prd_bank_arb.sv \
  rtl/prd_readout.sv \
  rtl/prd_ant.sv

UNIT_LIBRARY := $(PDK_ROOT)/ihp-sg13g2/libs.ref
UNIT_MODELS := \
  $(UNIT_LIBRARY)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(UNIT_LIBRARY)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(UNIT_LIBRARY)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(UNIT_LIBRARY)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

UNIT_OPTIONS := +define+FUNCTIONAL --timescale 1ns/1ps --top-module prd_ant_tb $(addprefix -v ,$(UNIT_MODELS))

# package of a lane count, the original at four lanes
unit_package = $(if $(filter 4,$1),rtl/prd_pkg.sv,$(UNIT_BUILD)/lanes$1/prd_pkg.sv)
unit_sources = $(call unit_package,$1) $(UNIT_RTL) tests/unit/prd_ant_tb.sv

.PHONY: unit unit-lanes
unit: unit-verilator-4 unit-simulator-4
unit-lanes: $(foreach lanes,$(UNIT_LANES),unit-verilator-$(lanes) unit-simulator-$(lanes))

$(UNIT_VECTORS)/stamp: tests/unit/gen_vectors.py $(wildcard model/*.py)
	$(PYTHON) tests/unit/gen_vectors.py --output $(UNIT_VECTORS)
	touch $@

# lane count variant, refused if the constant is not found
$(UNIT_BUILD)/lanes%/prd_pkg.sv: rtl/prd_pkg.sv
	mkdir -p $(@D)
	sed 's/localparam int LANES = 4;/localparam int LANES = $*;/' $< > $@
	grep -q 'localparam int LANES = $*;' $@

.SECONDEXPANSION:
.PRECIOUS: $(UNIT_BUILD)/lanes%/prd_pkg.sv $(UNIT_BUILD)/lanes%/verilator/prd_ant_tb

$(UNIT_BUILD)/lanes%/verilator/prd_ant_tb: $$(call unit_sources,$$*)
	mkdir -p $(@D)
	$(VERILATOR) --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  $(UNIT_OPTIONS) -Mdir $(@D) -o prd_ant_tb $(call unit_sources,$*) > $(@D)/build.log 2>&1 \
	  || { grep -m 20 '%Error' $(@D)/build.log; exit 1; }

# A run that ends without its PASS line fails, whatever its exit code.
unit_result = \
  if grep -q '^PASS\|^FAIL' $$log; then grep -h '^PASS\|^FAIL' $$log | sed 's/^/$2 /'; \
  else echo "$2 FAIL prd_ant LANES=$1 $$name: no result line, $$log ends with"; tail -4 $$log; fi; \
  grep -q '^PASS' $$log || status=1

unit-verilator-%: $(UNIT_BUILD)/lanes%/verilator/prd_ant_tb $(UNIT_VECTORS)/stamp
	@status=0; \
	for name in $(UNIT_CASES); do \
	  log=$(UNIT_BUILD)/lanes$*/$$name.verilator.log; \
	  $< +vectors=$(UNIT_VECTORS)/$$name > $$log 2>&1 || status=1; \
	  $(call unit_result,$*,verilator); \
	done; \
	exit $$status

unit-simulator-%: $$(call unit_sources,$$*) $(UNIT_VECTORS)/stamp
	@mkdir -p $(UNIT_BUILD)/lanes$*; \
	status=0; \
	for name in $(UNIT_CASES); do \
	  log=$(UNIT_BUILD)/lanes$*/$$name.simulator.log; \
	  $(SIMULATE) $(UNIT_OPTIONS) $(call unit_sources,$*) +vectors=$(UNIT_VECTORS)/$$name > $$log 2>&1 || status=1; \
	  $(call unit_result,$*,simulator); \
	done; \
	exit $$status
