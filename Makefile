# Greigite-PRD build, checks and hand-off

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 6

.DEFAULT_GOAL := test

include flow/flow.mk
include tools/tools.mk
include tests/unit/unit.mk
include model/model.mk
include flow/port.mk
include tools/equivalence.mk
include scripts/own.mk

LEVEL_CONFIGS := signoff/prd_ant.toml signoff/prd_top.toml

# model and cases
.PHONY: cases model-test
cases:
	$(PYTHON) -m model.gen_cases

model-test:
	$(PYTHON) -m pytest -q tests/test_model.py

# testbench, coverage and mutants through the sign-off command
# Pattern rules never apply to phony targets, so each level gets its own.
define level_checks
.PHONY: function-$(1) early-$(1)
function-$(1):
	$$(SIGNOFF) run signoff/$(1).toml --only lock,design,bench,coverage,mutants -j $$(SIGNOFF_CORES) --out build/ci/$(1)-function

early-$(1): build/$(1)/2_place.odb
	$$(SIGNOFF) run signoff/$(1).toml --early build/$(1)/2_place.def -j $$(SIGNOFF_CORES) --out build/ci/$(1)-early
endef
$(foreach level,prd_ant prd_top,$(eval $(call level_checks,$(level))))

.PHONY: function
function: function-prd_top function-prd_ant

# constraints and taps on the placed layout
.PHONY: early
early: early-prd_ant early-prd_top

# the checks that run on every landing
.PHONY: test
test: model-test function flow check-floorplan early layout-check equivalence

# router results of the last flow, against the pending list
build/%/reports/summary.txt: build/%/5_final.odb flow/lib/summary.tcl
	FLOW_LEVEL=$* $(LAYOUT) -log build/$*/logs/summary.log flow/lib/summary.tcl > /dev/null

.PHONY: layout-check
layout-check: build/prd_ant/reports/summary.txt build/prd_top/reports/summary.txt
	$(PYTHON) scripts/check_layout.py --selftest > build/ci/layout-selftest.log
	$(PYTHON) scripts/check_layout.py prd_ant prd_top

# whole sign-off at both levels, partition first
.PHONY: signoff
signoff: flow
	$(SIGNOFF) run signoff/prd_ant.toml -j $(SIGNOFF_CORES)
	$(SIGNOFF) run signoff/prd_top.toml -j $(SIGNOFF_CORES)
	$(MAKE) own-checks trace

# hand-off views for chip integration
TOP_VIEWS := build/prd_top/abstract/prd_top.lef \
  $(foreach corner,slow fast typ,build/prd_top/abstract/prd_top_$(corner).lib)

$(TOP_VIEWS) &: build/prd_top/5_final.odb flow/lib/abstract.tcl
	@mkdir -p build/prd_top/abstract build/prd_top/logs
	for corner in slow fast typ; do \
	  FLOW_LEVEL=prd_top ABSTRACT_SOURCE=5_final ABSTRACT_CORNER=$$corner \
	    $(LAYOUT) -log build/prd_top/logs/abstract_$$corner.log flow/lib/abstract.tcl > /dev/null || \
	    { tail -30 build/prd_top/logs/abstract_$$corner.log; exit 1; }; \
	done

.PHONY: handoff
handoff: $(TOP_VIEWS) gds-prd_top spef sky130-ref
	rm -rf build/handoff
	mkdir -p build/handoff/gds build/handoff/lef build/handoff/lib build/handoff/netlist build/handoff/spef build/handoff/sdc
	cp build/prd_top/5_final.gds build/handoff/gds/prd_top.gds
	cp build/prd_top/abstract/prd_top.lef build/prd_ant/abstract/prd_ant.lef build/handoff/lef/
	cp build/prd_top/abstract/prd_top_*.lib build/prd_ant/abstract/prd_ant_*.lib build/handoff/lib/
	cp build/prd_top/5_final.v build/handoff/netlist/prd_top.v
	cp build/prd_ant/5_final.v build/handoff/netlist/prd_ant.v
	for level in prd_ant prd_top; do for corner in slow fast; do \
	  cp build/$$level/5_final_$$corner.spef build/handoff/spef/$${level}_$$corner.spef; done; done
	cp constraints/prd_top.sdc constraints/prd_ant.sdc build/handoff/sdc/
	cp $(SKY130_BUILD)/prd_top.v build/handoff/netlist/prd_top_sky130_reference.v
	ls -R build/handoff
