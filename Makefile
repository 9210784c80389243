# Greigite-PRD build, checks and hand-off

SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 6
# --record or --release for the whole runs of make signoff
SIGNOFF_FLAGS ?=

.DEFAULT_GOAL := test

include flow/flow.mk
include tools/tools.mk
include tests/unit/unit.mk
include tests/unit/power.mk
include tests/unit/apb.mk
include tests/link/link.mk
include tests/period.mk
include model/model.mk
include tests/formal/formal.mk
include flow/port.mk
include tools/equivalence.mk
include tools/mutant_equivalence.mk
include scripts/own.mk
include flow/trial150/trial.mk
include flow/trial150/prd_top.mk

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
# They run as four groups side by side, each group in order. The mutant
# copies of the equivalence checks and of the proofs' self-test share a build
# folder, so they stay in one group.
TEST_GROUPS := test-function-top test-layout test-function-ant test-units
.PHONY: test $(TEST_GROUPS)
test:
	$(MAKE) --no-print-directory -j 4 $(TEST_GROUPS)

# The top's mutants take the most time, so its run gets more cores.
TEST_TOP_CORES ?= 7
TEST_ANT_CORES ?= 4

test-function-top:
	$(MAKE) --no-print-directory -j 1 function-prd_top bench-150 SIGNOFF_CORES=$(TEST_TOP_CORES)

test-layout:
	$(MAKE) --no-print-directory -j 1 flow check-floorplan early layout-check equivalence

test-function-ant:
	$(MAKE) --no-print-directory -j 1 function-prd_ant mutant-equivalence mutant-proofs mutant-proof-selftest \
	  SIGNOFF_CORES=$(TEST_ANT_CORES)

test-units:
	$(MAKE) --no-print-directory -j 1 model-test unit-power unit-power-faults-periods mask-faults unit-apb link-reset-lanes1

# the whole bench at the 150 MHz grade's period, on the top's configuration of the grade
.PHONY: bench-150
bench-150:
	$(SIGNOFF) run signoff/prd_top_150.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/ci/prd_top_150-bench

# router results of the last flow, against the pending list
build/%/reports/summary.txt: build/%/5_final.odb flow/lib/summary.tcl
	FLOW_LEVEL=$* $(LAYOUT) -log build/$*/logs/summary.log flow/lib/summary.tcl > /dev/null

.PHONY: layout-check
layout-check: build/prd_ant/reports/summary.txt build/prd_top/reports/summary.txt
	$(PYTHON) scripts/check_layout.py --selftest > build/ci/layout-selftest.log
	$(PYTHON) scripts/check_layout.py prd_ant prd_top

# whole sign-off at both levels, partition first
# The top's power counts the partitions only after a whole partition run, so
# the partition's run comes first.
.PHONY: signoff
signoff: flow
	$(SIGNOFF) run signoff/prd_ant.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES)
	$(SIGNOFF) run signoff/prd_top.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES)
	$(MAKE) own-checks trace check-floorplan spares pin-check activ-check checksums mutant-equivalence mutant-proofs mutant-proof-selftest mask-r128 unit-power-bench

# spare islands and revision cells of both final layouts
.PHONY: spares checksums
spares: build/prd_ant/5_final.odb build/prd_top/5_final.odb
	$(PYTHON) scripts/spare_report.py prd_ant build/prd_ant/5_final.def
	$(PYTHON) scripts/spare_report.py prd_top build/prd_top/5_final.def
	$(PYTHON) scripts/check_floorplan.py --selftest prd_top build/prd_top/5_final.def --final --revision 0x0104 \
	  --floorplan build/prd_top/1_floorplan.def --partition build/prd_ant/2_place.def

# Every signal pin of both final layouts stands where release 1.3 has it.
PINS_REFERENCE ?= flow
.PHONY: pin-check
pin-check: build/prd_ant/5_final.odb build/prd_top/5_final.odb
	for level in prd_ant prd_top; do \
	  $(PYTHON) scripts/pin_positions.py build/$$level/5_final.def --source "$$level final" --out build/$$level/pins_final.tcl && \
	  diff <(tail -n +2 $(PINS_REFERENCE)/$$level/pins.tcl) <(tail -n +2 build/$$level/pins_final.tcl) > build/$$level/pins_diff.txt || \
	  { echo "pin-check: $$level pins differ from release 1.3"; head build/$$level/pins_diff.txt; exit 1; }; \
	  echo "pin-check: $$level $$(grep -c place_pin $(PINS_REFERENCE)/$$level/pins.tcl) pins as in release 1.3"; \
	done

# The release's final DEF and GDS must come out of every rebuild unchanged.
RELEASE_CHECKSUMS := runs/checksums_1_4.txt
checksums: gds-prd_ant gds-prd_top
	$(PYTHON) scripts/checksums.py $(RELEASE_CHECKSUMS)

# pin tables of the integration notes, from the final DEFs
.PHONY: pin-table
pin-table: build/prd_top/5_final.odb build/prd_ant/5_final.odb
	$(PYTHON) scripts/pin_table.py build/prd_top/5_final.def --out doc/generated/prd_top_pins.rst
	$(PYTHON) scripts/pin_table.py build/prd_ant/5_final.def --out doc/generated/prd_ant_pins.rst

# top's standard-cell area by unit and cell class, at the floorplan
.PHONY: area-table
area-table: build/prd_top/1_floorplan.odb
	$(PYTHON) scripts/area_table.py prd_top build/prd_top/1_floorplan.def --detail u_combine \
	  --title "Top area at the floorplan" > build/prd_top/reports/area.rst
	cat build/prd_top/reports/area.rst

# partition's standard-cell area by unit and cell class, at the floorplan
.PHONY: area-table-prd_ant
area-table-prd_ant: build/prd_ant/1_floorplan.odb
	@mkdir -p build/prd_ant/reports
	$(PYTHON) scripts/area_table.py prd_ant build/prd_ant/1_floorplan.def \
	  --title "Partition area at the floorplan" > build/prd_ant/reports/area.rst
	cat build/prd_ant/reports/area.rst

# hand-off views for chip integration
HANDOFF_LEVELS := prd_ant prd_top
HANDOFF_MODES := func shift

TOP_VIEWS := build/prd_top/abstract/prd_top.lef \
  $(foreach corner,slow fast typ,build/prd_top/abstract/prd_top_$(corner).lib)

$(TOP_VIEWS) &: build/prd_top/5_final.odb flow/lib/abstract.tcl \
  $(foreach corner,slow typ fast,build/prd_top/5_final_$(corner).spef)
	@mkdir -p build/prd_top/abstract build/prd_top/logs
	for corner in slow fast typ; do \
	  FLOW_LEVEL=prd_top ABSTRACT_SOURCE=5_final ABSTRACT_CORNER=$$corner \
	    $(LAYOUT) -log build/prd_top/logs/abstract_$$corner.log flow/lib/abstract.tcl > /dev/null || \
	    { tail -30 build/prd_top/logs/abstract_$$corner.log; exit 1; }; \
	done

# One SDC a level and mode that needs no file of the sign-off installation.
# A second session reads it alone and must find the same constraints and the
# same slack at every endpoint, or the file is removed.
define handoff_sdc
build/$(1)/handoff/$(1)_$(2).sdc: build/$(1)/5_final.odb build/$(1)/5_final_slow.spef build/$(1)/5_final_fast.spef \
  constraints/$(1).sdc flow/lib/handoff_sdc.tcl flow/lib/common.tcl
	@mkdir -p build/$(1)/logs
	FLOW_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_STEP=write $$(LAYOUT) -log build/$(1)/logs/handoff_$(2).log \
	  flow/lib/handoff_sdc.tcl > /dev/null || (tail -20 build/$(1)/logs/handoff_$(2).log; false)
	FLOW_LEVEL=$(1) HANDOFF_MODE=$(2) HANDOFF_STEP=check $$(LAYOUT) -log build/$(1)/logs/handoff_check_$(2).log \
	  flow/lib/handoff_sdc.tcl > /dev/null || (tail -5 build/$(1)/logs/handoff_check_$(2).log; rm -f $$@; false)
	@grep '^handoff:' build/$(1)/logs/handoff_check_$(2).log
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))
HANDOFF_SDC := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),build/$(level)/handoff/$(level)_$(mode).sdc))

.PHONY: handoff
handoff: gds-prd_ant gds-prd_top $(ANT_ABSTRACT) $(TOP_VIEWS) spef $(HANDOFF_SDC) sky130-ref
	rm -rf build/handoff
	mkdir -p build/handoff/gds build/handoff/lef build/handoff/lib build/handoff/netlist build/handoff/spef build/handoff/sdc
	for level in $(HANDOFF_LEVELS); do \
	  cp build/$$level/5_final.gds build/handoff/gds/$$level.gds; \
	  cp build/$$level/abstract/$$level.lef build/handoff/lef/; \
	  cp build/$$level/abstract/$${level}_slow.lib build/$$level/abstract/$${level}_typ.lib \
	    build/$$level/abstract/$${level}_fast.lib build/handoff/lib/; \
	  cp build/$$level/5_final.v build/handoff/netlist/$$level.v; \
	  for corner in slow typ fast; do cp build/$$level/5_final_$$corner.spef build/handoff/spef/$${level}_$$corner.spef; done; \
	  for mode in $(HANDOFF_MODES); do cp build/$$level/handoff/$${level}_$$mode.sdc build/handoff/sdc/; done; \
	done
	cp $(SKY130_BUILD)/prd_top.v build/handoff/netlist/prd_top_sky130_reference.v
	cd build/handoff && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	ls -lR build/handoff

include flow/power.mk

# The all-masked replay at REPS code 7 (R = 128), about four million cycles,
# runs outside the bench's time budget.
MASK_R128 := build/mask_r128
$(MASK_R128)/cases/mask_all/case.txt: $(wildcard model/*.py) design.json
	rm -rf $(MASK_R128)/cases && mkdir -p $(MASK_R128)
	$(PYTHON) -m model.gen_cases --mask-reps 7 --output $(MASK_R128)/cases > $(MASK_R128)/gen.log

$(MASK_R128)/errors.log: $(MASK_R128)/cases/mask_all/case.txt $(RTL_FILES_prd_top) $(BENCH_SOURCES)
	$$($(MAKE) -s --no-print-directory -f tools/sim.mk sim-command-SIM_RUN BENCH_FILES=tb/prd_tb.f) \
	  +test=errors +cases=$(MASK_R128)/cases > $@.new 2>&1 || echo "simulator exit status $$?" >> $@.new
	mv $@.new $@

.PHONY: mask-r128
mask-r128: $(MASK_R128)/errors.log
	@tail -n 3 $<
	@grep -q '^BENCH PASS$$' $< && ! grep -q 'BENCH FAIL\|^ERROR\|simulator exit status' $<
