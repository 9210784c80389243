# Power breakdown on the workload

POWER_BUILD := build/power
POWER_RUN ?= r43
POWER_CORNER := typ_1p20V_25C
POWER_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(POWER_CORNER).lib \
  $(IHP_SRAM)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$(POWER_CORNER).lib \
  $(IHP_SRAM)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$(POWER_CORNER).lib
POWER_THREADS ?= 1

# sign-off runs whose power_mw the breakdown must meet
POWER_SIGNOFF_ANT ?= build/signoff/prd_ant/report.json
POWER_SIGNOFF_TOP ?= build/signoff/prd_top/report.json

# Cell models come from the power corner's Liberty, since the simulator
# builds no user-defined primitive of the kit's models. The clock gate's
# state table is not read, so its model is our own.
$(POWER_BUILD)/cells.v: $(firstword $(POWER_LIBERTY))
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $<; write_verilog -noattr $@"

POWER_MODELS := $(POWER_BUILD)/cells.v tests/power/sg13g2_slgcp_1.sv \
  $(IHP_SRAM)/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
  $(IHP_SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(IHP_SRAM)/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(IHP_SRAM)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

# Each build keeps the trace of one scope, in SAIF, over the whole workload
# run. The trace stops at the netlist's own nets, since the cells' ports
# carry the same values and tracing them took the compiler past ten minutes.
VERILATE = verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-ZERODLY -Wno-MULTITOP \
  --timescale 1ns/1ps -j $(POWER_THREADS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module prd_power_dump
VERILATE_POWER = $(VERILATE) --trace-saif --trace-underscore

# The layouts and the patched sources are read where they lie and never
# remade from here, so they are no prerequisites, and a missing one stops
# the recipe.
POWER_LAYOUTS := build/prd_ant/5_final.v build/prd_ant/5_final_typ.spef build/prd_top/5_final.v build/prd_top/5_final_typ.spef
require_layouts = @for file in $(POWER_LAYOUTS); do test -s $$file || { echo "power: no $$file"; exit 1; }; done

# partition: the bench, its routed netlist in u_ant0 and the RTL in
# the other three, as the partition's sign-off runs it
POWER_ANT := $(POWER_BUILD)/prd_ant
POWER_ANT_RTL := $(filter-out rtl/prd_top.sv rtl/prd_ant.sv,$(shell $(PYTHON) -c \
  'import json; print(" ".join(json.load(open("design.json"))["files"]))')) rtl/prd_ant.sv

$(POWER_ANT)/prd_ant_final.v: FORCE
	$(require_layouts)
	@mkdir -p $(@D)
	sed 's/^module prd_ant /module prd_ant_final /' build/prd_ant/5_final.v > $@.new
	grep -q '^module prd_ant_final ' $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(POWER_ANT)/prd_top.sv: rtl/prd_top.sv
	@mkdir -p $(@D)
	sed 's/^\( *\)prd_ant u_ant0 (/\1prd_ant_final u_ant0 (/' $< > $@
	grep -q 'prd_ant_final u_ant0 (' $@

$(POWER_ANT)/Vprd_power_dump: $(POWER_ANT)/prd_ant_final.v $(POWER_ANT)/prd_top.sv $(POWER_MODELS) \
  $(POWER_ANT_RTL) $(BENCH_SOURCES) tests/power/prd_power_dump.sv
	$(VERILATE_POWER) --trace-depth 4 -DFUNCTIONAL -DPOWER_DUMP_SCOPE=bench.dut.u_ant0 -Mdir $(POWER_ANT)/obj -o ../Vprd_power_dump \
	  $(POWER_MODELS) $(POWER_ANT_RTL) $(POWER_ANT)/prd_ant_final.v $(POWER_ANT)/prd_top.sv $(BENCH_SOURCES) \
	  tests/power/prd_power_dump.sv > $(POWER_ANT)/build.log 2>&1 || (tail -20 $(POWER_ANT)/build.log; false)

$(POWER_ANT)/activity.saif: $(POWER_ANT)/Vprd_power_dump tests/cases/workload/case.txt
	$< +test=workload +period_ns=8 +dump=$@ > $(POWER_ANT)/run.log 2>&1 || (tail -20 $(POWER_ANT)/run.log; rm -f $@; false)
	grep -q '^BENCH PASS' $(POWER_ANT)/run.log || (tail -20 $(POWER_ANT)/run.log; rm -f $@; false)

# top: the bench and the routed top, with the partitions as RTL, as the
# top's sign-off runs it
POWER_TOP := $(POWER_BUILD)/prd_top
POWER_TOP_RTL := $(filter-out rtl/prd_top.sv,$(shell $(PYTHON) -c \
  'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null))

$(POWER_TOP)/prd_top_final.v: FORCE
	$(require_layouts)
	@mkdir -p $(@D)
	cmp -s build/prd_top/5_final.v $@ || cp build/prd_top/5_final.v $@

$(POWER_TOP)/Vprd_power_dump: $(POWER_TOP)/prd_top_final.v $(POWER_MODELS) $(POWER_TOP_RTL) $(BENCH_SOURCES) \
  tests/power/prd_power_dump.sv
	$(VERILATE_POWER) --trace-depth 3 -DFUNCTIONAL -DPOWER_DUMP_SCOPE=bench.dut -Mdir $(POWER_TOP)/obj -o ../Vprd_power_dump \
	  $(POWER_MODELS) $(POWER_TOP_RTL) $(POWER_TOP)/prd_top_final.v $(BENCH_SOURCES) \
	  tests/power/prd_power_dump.sv > $(POWER_TOP)/build.log 2>&1 || (tail -20 $(POWER_TOP)/build.log; false)

$(POWER_TOP)/activity.saif: $(POWER_TOP)/Vprd_power_dump
	$< +test=workload +period_ns=8 +dump=$@ > $(POWER_TOP)/run.log 2>&1 || \
	  (tail -20 $(POWER_TOP)/run.log; rm -f $@; false)
	grep -q '^BENCH PASS' $(POWER_TOP)/run.log || (tail -20 $(POWER_TOP)/run.log; rm -f $@; false)

.PHONY: power-activity
power-activity: $(POWER_ANT)/activity.saif $(POWER_TOP)/activity.saif

# SRAM pins of one partition, cycle by cycle, from the RTL
POWER_SRAM := $(POWER_BUILD)/sram
POWER_BANKS := $(foreach bank,tone_bank0 tone_bank1 tone_bank2 acc_bank0 acc_bank1 acc_bank2,bench.dut.u_ant0.u_$(bank))
comma := ,

$(POWER_SRAM)/Vprd_power_dump: tests/power/prd_power_dump.sv $(POWER_TOP_RTL) rtl/prd_top.sv $(BENCH_SOURCES)
	$(require_layouts)
	@mkdir -p $(@D)
	$(VERILATE) --trace -DFUNCTIONAL -DPOWER_DUMP_DEPTH=1 '-DPOWER_DUMP_SCOPE=$(subst $(eval) ,$(comma),$(POWER_BANKS))' \
	  -Mdir $(POWER_SRAM)/obj -o ../Vprd_power_dump $(IHP_SRAM)/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	  $(IHP_SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(IHP_SRAM)/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	  $(IHP_SRAM)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(IHP_CELLS)/verilog/sg13g2_stdcell.v $(IHP_CELLS)/verilog/sg13g2_udp.v \
	  $(POWER_TOP_RTL) rtl/prd_top.sv $(BENCH_SOURCES) tests/power/prd_power_dump.sv \
	  > $(POWER_SRAM)/build.log 2>&1 || (tail -20 $(POWER_SRAM)/build.log; false)

$(POWER_SRAM)/banks.vcd: $(POWER_SRAM)/Vprd_power_dump
	$< +test=workload +period_ns=8 +dump=$@ > $(POWER_SRAM)/run.log 2>&1 || \
	  (tail -20 $(POWER_SRAM)/run.log; rm -f $@; false)
	grep -q '^BENCH PASS' $(POWER_SRAM)/run.log || (tail -20 $(POWER_SRAM)/run.log; rm -f $@; false)

# The simulator writes each package as a top instance of its own, and the
# timer reads only one.
%/scoped.saif: %/activity.saif scripts/saif_scope.py
	$(PYTHON) scripts/saif_scope.py $< --top prd_power_dump --out $@

# timer reports of each level at the power corner
POWER_TIMER = sta -no_splash -exit
POWER_SCOPE_ANT := prd_power_dump/bench/dut/u_ant0
POWER_SCOPE_TOP := prd_power_dump/bench/dut

define power_timer_prd_ant
	@mkdir -p $(@D)
	POWER_LEVEL=prd_ant POWER_NETLIST=build/prd_ant/5_final.v POWER_SPEF=build/prd_ant/5_final_typ.spef \
	  POWER_SAIF=$< POWER_SCOPE=$(POWER_SCOPE_ANT) POWER_LIBERTY="$(POWER_LIBERTY)" POWER_SDC=constraints/prd_ant.sdc \
	  POWER_OUT=$(@D) $(POWER_TIMER) flow/lib/power_breakdown.tcl > $(@D)/timer.log 2>&1 || (tail -20 $(@D)/timer.log; false)
endef

define power_timer_prd_top
	@mkdir -p $(@D)
	POWER_LEVEL=prd_top POWER_NETLIST=build/prd_top/5_final.v POWER_SPEF=build/prd_top/5_final_typ.spef \
	  POWER_SAIF=$< POWER_SCOPE=$(POWER_SCOPE_TOP) POWER_LIBERTY="$(POWER_LIBERTY) build/prd_ant/abstract/prd_ant_typ.lib" \
	  POWER_SDC=constraints/prd_top.sdc POWER_OUT=$(@D) $(POWER_TIMER) flow/lib/power_breakdown.tcl > $(@D)/timer.log 2>&1 || \
	  (tail -20 $(@D)/timer.log; false)
endef

$(POWER_ANT)/sta/instances.json: $(POWER_ANT)/scoped.saif flow/lib/power_breakdown.tcl
	$(power_timer_prd_ant)

$(POWER_TOP)/sta/instances.json: $(POWER_TOP)/scoped.saif flow/lib/power_breakdown.tcl
	$(power_timer_prd_top)

# tables
POWER_LABEL = run $(POWER_RUN) on the release 1.4 layouts of $(RELEASE_CHECKSUMS)
POWER_TABLES := runs/tables/power_prd_ant_1_4.rst runs/tables/power_prd_top_1_4.rst runs/tables/sram_prd_ant_1_4.rst
POWER_ANT_ARGS = --level prd_ant --netlist build/prd_ant/5_final.v --liberty $(POWER_LIBERTY) --power $(POWER_ANT)/sta \
  --saif $(POWER_ANT)/scoped.saif --scope $(POWER_SCOPE_ANT) --signoff $(POWER_SIGNOFF_ANT) --label "$(POWER_LABEL)" \
  --reference $(POWER_REFERENCE_ANT)

# Release 1.3's breakdown stands beside the new one. Its reference data were
# written once from the breakdown.json files of a release 1.3 build with
# power-reference, and stay as records.
POWER_REFERENCE_ANT := runs/tables/power_prd_ant_1_3.json
POWER_REFERENCE_TOP := runs/tables/power_prd_top_1_3.json
POWER_REFERENCE_SRAM := runs/tables/sram_prd_ant_1_3.json
POWER_REFERENCE_LABEL := run r41 on the release 1.3 layouts of runs/checksums_1_3.txt

.PHONY: power-reference
power-reference:
	@test -n "$(POWER_REFERENCE_BUILD)" || { echo "power-reference: set POWER_REFERENCE_BUILD to a release 1.3 build folder"; exit 1; }
	$(PYTHON) scripts/power_breakdown.py reference --breakdown $(POWER_REFERENCE_BUILD)/power/prd_ant/sta/breakdown.json \
	  --table runs/tables/power_prd_ant.rst --release 1.3 --label "$(POWER_REFERENCE_LABEL)" --out $(POWER_REFERENCE_ANT)
	$(PYTHON) scripts/power_breakdown.py reference --breakdown $(POWER_REFERENCE_BUILD)/power/prd_top_1_3/sta/breakdown.json \
	  --table runs/tables/power_prd_top_1_3.rst --release 1.3 --label "$(POWER_REFERENCE_LABEL)" --out $(POWER_REFERENCE_TOP)
	$(PYTHON) scripts/sram_activity.py reference --json $(POWER_REFERENCE_BUILD)/power/sram/sram.json --release 1.3 \
	  --label "run r41 on the release 1.3 RTL" --out $(POWER_REFERENCE_SRAM)

runs/tables/power_prd_ant_1_4.rst: $(POWER_ANT)/sta/instances.json $(POWER_REFERENCE_ANT) scripts/power_breakdown.py
	$(PYTHON) scripts/power_breakdown.py $(POWER_ANT_ARGS) --table $@

runs/tables/power_prd_top_1_4.rst: $(POWER_TOP)/sta/instances.json runs/tables/power_prd_ant_1_4.rst $(POWER_REFERENCE_TOP) \
  scripts/power_breakdown.py
	$(PYTHON) scripts/power_breakdown.py --level prd_top --netlist build/prd_top/5_final.v \
	  --liberty $(POWER_LIBERTY) build/prd_ant/abstract/prd_ant_typ.lib --power $(POWER_TOP)/sta \
	  --saif $(POWER_TOP)/scoped.saif --scope $(POWER_SCOPE_TOP) --signoff $(POWER_SIGNOFF_TOP) \
	  --partition $(POWER_ANT)/sta/breakdown.json --partition-signoff $(POWER_SIGNOFF_ANT) --label "$(POWER_LABEL)" \
	  --reference $(POWER_REFERENCE_TOP) --table $@

runs/tables/sram_prd_ant_1_4.rst: $(POWER_SRAM)/banks.vcd $(POWER_REFERENCE_SRAM) scripts/sram_activity.py
	$(PYTHON) scripts/sram_activity.py $< --apb tests/cases/workload/apb.hex --label "$(POWER_LABEL)" \
	  --reference $(POWER_REFERENCE_SRAM) --out $@ --json $(POWER_SRAM)/sram.json

.PHONY: power-breakdown power-breakdown-selftest power-checksums
power-checksums:
	$(PYTHON) scripts/checksums.py $(RELEASE_CHECKSUMS)

power-breakdown: power-checksums $(POWER_TABLES)

# A missing input, an unmatched unit, a sum 5% off sign-off and a missing,
# unreadable or other level's reference must each fail.
power-breakdown-selftest: runs/tables/power_prd_ant_1_4.rst
	$(PYTHON) scripts/power_breakdown.py $(POWER_ANT_ARGS) --table $(POWER_ANT)/selftest.rst --selftest
	head -c 100 $(POWER_REFERENCE_SRAM) > $(POWER_ANT)/sta/selftest/sram_cut.json
	for reference in none.json sram_cut.json; do \
	  ! $(PYTHON) scripts/sram_activity.py $(POWER_SRAM)/banks.vcd --apb tests/cases/workload/apb.hex --label self-test \
	    --reference $(POWER_ANT)/sta/selftest/$$reference --out $(POWER_ANT)/sta/selftest/sram.rst \
	    --json $(POWER_ANT)/sta/selftest/sram.json || exit 1; \
	done
	test ! -e $(POWER_ANT)/sta/selftest/sram.rst

# Two more cases for the integration notes, without a goal: every block of
# every carrier owned by a slot (full_load), and the frame strobe running with
# no slot enabled (idle). They run on the same builds as the workload.
POWER_CASES := $(POWER_BUILD)/cases
POWER_CASES_TABLE ?= runs/tables/power_cases_1_4.rst

# The bench's workload test needs two batches or more, so the idle case runs
# as a plain pass of a case, offered as fast as taken.
POWER_TEST_full_load := workload
POWER_TEST_idle := r4

# Every step of a case is kept, since a run takes minutes.
.PRECIOUS: $(POWER_CASES)/%/case.txt %/scoped.saif $(POWER_BUILD)/%/totals.json \
  $(foreach level,prd_ant prd_top,$(POWER_BUILD)/%/$(level)/activity.saif $(POWER_BUILD)/%/$(level)/sta/instances.json)

$(POWER_CASES)/%/case.txt: $(wildcard model/*.py)
	@test -n "$(POWER_TEST_$*)" || { echo "power: no case $*"; exit 1; }
	rm -rf $(POWER_CASES)/$*
	$(PYTHON) -m model.gen_power_cases $* --output $(POWER_CASES)

define power_case_run
	@test -n "$(POWER_TEST_$*)" || { echo "power: no case $*"; exit 1; }
	@mkdir -p $(@D)
	$< +test=$(POWER_TEST_$*) +cases=$(POWER_CASES) +case=$* +period_ns=8 +dump=$@ > $(@D)/run.log 2>&1 || \
	  (tail -20 $(@D)/run.log; rm -f $@; false)
	grep -q '^BENCH PASS' $(@D)/run.log || (tail -20 $(@D)/run.log; rm -f $@; false)
endef

$(POWER_BUILD)/%/prd_ant/activity.saif: $(POWER_ANT)/Vprd_power_dump $(POWER_CASES)/%/case.txt
	$(power_case_run)

$(POWER_BUILD)/%/prd_top/activity.saif: $(POWER_TOP)/Vprd_power_dump $(POWER_CASES)/%/case.txt
	$(power_case_run)

$(POWER_BUILD)/%/prd_ant/sta/instances.json: $(POWER_BUILD)/%/prd_ant/scoped.saif flow/lib/power_breakdown.tcl
	$(power_timer_prd_ant)

$(POWER_BUILD)/%/prd_top/sta/instances.json: $(POWER_BUILD)/%/prd_top/scoped.saif flow/lib/power_breakdown.tcl
	$(power_timer_prd_top)

$(POWER_BUILD)/%/totals.json: $(POWER_BUILD)/%/prd_ant/sta/instances.json $(POWER_BUILD)/%/prd_top/sta/instances.json \
  scripts/power_breakdown.py
	$(PYTHON) scripts/power_breakdown.py case-totals --case $* --test $(POWER_TEST_$*) --runs $(POWER_BUILD)/$* \
	  --top-netlist build/prd_top/5_final.v --out $@

# the workload's own runs, for the same totals
$(POWER_BUILD)/workload_totals.json: $(POWER_ANT)/sta/instances.json $(POWER_TOP)/sta/instances.json scripts/power_breakdown.py
	$(PYTHON) scripts/power_breakdown.py case-totals --case workload --test workload --runs $(POWER_BUILD) \
	  --top-netlist build/prd_top/5_final.v --out $@

$(POWER_CASES_TABLE): $(POWER_BUILD)/workload_totals.json $(POWER_BUILD)/full_load/totals.json $(POWER_BUILD)/idle/totals.json \
  scripts/power_breakdown.py
	$(PYTHON) scripts/power_breakdown.py case-table $(filter %.json,$^) --label "$(POWER_LABEL)" --out $@

.PHONY: power-full-load power-idle power-cases power-cases-selftest
power-full-load: $(POWER_BUILD)/full_load/totals.json
	@cat $<

power-idle: $(POWER_BUILD)/idle/totals.json
	@cat $<

power-cases: $(POWER_CASES_TABLE)

# A case outside the list, a missing run, a top without its partitions, an
# unreadable totals file and cases under tests/cases must each stop.
POWER_CASES_SELFTEST := $(POWER_BUILD)/selftest
power-cases-selftest: $(POWER_BUILD)/full_load/totals.json
	@mkdir -p $(POWER_CASES_SELFTEST)
	! $(MAKE) --no-print-directory $(POWER_BUILD)/nothing/totals.json
	! $(PYTHON) scripts/power_breakdown.py case-totals --case full_load --test workload --runs $(POWER_CASES_SELFTEST)/none \
	  --top-netlist build/prd_top/5_final.v --out $(POWER_CASES_SELFTEST)/totals.json
	! $(PYTHON) scripts/power_breakdown.py case-totals --case full_load --test workload --runs $(POWER_BUILD)/full_load \
	  --top-netlist build/prd_ant/5_final.v --out $(POWER_CASES_SELFTEST)/totals.json
	head -c 100 $< > $(POWER_CASES_SELFTEST)/cut.json
	! $(PYTHON) scripts/power_breakdown.py case-table $< $(POWER_CASES_SELFTEST)/cut.json --label self-test \
	  --out $(POWER_CASES_SELFTEST)/cases.rst
	! $(PYTHON) -m model.gen_power_cases idle --output tests/cases
	test ! -e $(POWER_CASES_SELFTEST)/totals.json && test ! -e $(POWER_CASES_SELFTEST)/cases.rst && test ! -e tests/cases/idle
	@echo "power-cases-selftest: PASS"
