# Release 1.3: the patched copy of the sources, its synthesis and its trace

ECO13_PATCH := eco/release_1_3.patch
ECO13_BUILD := build/eco13
ECO13_SRC := $(ECO13_BUILD)/src
ECO13_DESIGN := $(ECO13_BUILD)/design.json
ECO13_FOLDERS := rtl tb model tests
ECO13_SOURCES := $(sort $(shell find $(ECO13_FOLDERS) -type f ! -path '*/__pycache__/*' ! -name '*.pyc'))

# patched copy
# Release 1.2's rtl/, tb/ and tests/cases/ stay as they are, so the patch
# goes onto a fresh copy. No fuzz is allowed, so a hunk that no longer fits
# its context stops the build instead of landing somewhere near.
$(ECO13_BUILD)/stamps/src: $(ECO13_PATCH) $(ECO13_SOURCES) FORCE
	$(update_stamp)

$(ECO13_BUILD)/src.done: $(ECO13_BUILD)/stamps/src
	rm -rf $(ECO13_SRC) $@
	mkdir -p $(ECO13_SRC)
	@echo "copy of $(words $(ECO13_SOURCES)) files under $(ECO13_FOLDERS) into $(ECO13_SRC)"
	@cp --parents $(ECO13_SOURCES) $(ECO13_SRC)
	patch -p1 --batch --forward --fuzz=0 --reject-file=- --no-backup-if-mismatch -d $(ECO13_SRC) \
	  -i $(abspath $(ECO13_PATCH)) > $(ECO13_BUILD)/patch.log 2>&1 || \
	  { cat $(ECO13_BUILD)/patch.log; echo "$(ECO13_PATCH) does not apply to this checkout"; exit 1; }
	touch $@

$(addprefix $(ECO13_SRC)/,$(ECO13_SOURCES)): $(ECO13_BUILD)/src.done ;

# The description is the top's own with every source in the copy, and every
# bench run reads the copy's cases.
$(ECO13_DESIGN): design.json scripts/eco_design.py $(ECO13_BUILD)/src.done
	$(PYTHON) scripts/eco_design.py design.json --root $(ECO13_SRC) --revision 0x0103 --out $@

# IHP synthesis
# The same script and settings as release 1.2's top, with the partition a
# black box. This netlist is the reference of the change's equivalence check.
TOP_1_3 := build/prd_top_1_3
RTL_FILES_prd_top_1_3 := $(addprefix $(ECO13_SRC)/,$(RTL_FILES_prd_top))

$(TOP_1_3)/stamps/synth: $(RTL_FILES_prd_top_1_3) constraints/prd_top.sdc tools/synth.tcl FORCE
	$(update_stamp)

$(TOP_1_3)/synth.v: $(TOP_1_3)/stamps/synth
	@mkdir -p $(TOP_1_3)/logs
	$(SYNTHESIZE) top=prd_top out=$(TOP_1_3) sdc=constraints/prd_top.sdc threads=$(FLOW_THREADS) \
	  blackbox=prd_ant reset=rst_n reset=presetn -- $(RTL_FILES_prd_top_1_3) \
	  > $(TOP_1_3)/logs/synth.log 2>&1 || (tail -30 $(TOP_1_3)/logs/synth.log; false)

# sky130 reference of release 1.3
SKY130_BUILD_1_3 := build/sky130_1_3
SKY130_RTL_1_3 := $(subst $(ECO13_SRC)/rtl/kit/ihp/,$(ECO13_SRC)/rtl/kit/sky130/,$(RTL_FILES_prd_top_1_3))

$(SKY130_BUILD_1_3)/stamps/synth: $(SKY130_RTL_1_3) constraints/prd_top.sdc tools/synth_sky130.tcl FORCE
	$(update_stamp)

$(SKY130_BUILD_1_3)/prd_top.v: $(SKY130_BUILD_1_3)/stamps/synth
	@mkdir -p $(SKY130_BUILD_1_3)/logs
	SIGNOFF_MODE=func tools/synth_sky130.tcl top=prd_top out=$(SKY130_BUILD_1_3) sdc=constraints/prd_top.sdc \
	  threads=$(PORT_THREADS) reset=rst_n reset=presetn -- $(SKY130_RTL_1_3) \
	  > $(SKY130_BUILD_1_3)/logs/synth.log 2>&1 || (tail -30 $(SKY130_BUILD_1_3)/logs/synth.log; false)

# IHP netlists of release 1.3
# The change stage writes the top's netlist beside its database. Until it
# exists, give IHP_NETLISTS_1_3 the top's synth.v and the partition's routed
# netlist.
IHP_NETLISTS_1_3 ?= $(TOP_1_3)/5_final.v build/prd_ant/5_final.v
$(TOP_1_3)/5_final.v: $(TOP_1_3)/5_final.odb ;

# trace runs of the patched bench
TRACE_BUILD_1_3 := build/trace_1_3
BENCH_SOURCES_1_3 := $(addprefix $(ECO13_SRC)/,$(BENCH_SOURCES))

define trace_files_1_3_sky130
+define+FUNCTIONAL
+define+UNIT_DELAY=
+nospecify
$(ECO13_SRC)/rtl/prd_pkg.sv
$(SKY130_BUILD_1_3)/prd_top.v
-v $(SKY130_CELLS)/verilog/primitives.v
-v $(SKY130_CELLS)/verilog/sky130_fd_sc_hd.v
-v $(SKY130_SRAM)/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
-v $(SKY130_SRAM)/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
$(BENCH_SOURCES_1_3)
endef

define trace_files_1_3_ihp
+define+FUNCTIONAL
+nospecify
$(ECO13_SRC)/rtl/prd_pkg.sv
$(IHP_NETLISTS_1_3)
-v $(IHP_CELLS)/verilog/sg13g2_stdcell.v
-v $(IHP_CELLS)/verilog/sg13g2_udp.v
-v $(IHP_SRAM)/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
-v $(IHP_SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
-v $(IHP_SRAM)/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
-v $(IHP_SRAM)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$(BENCH_SOURCES_1_3)
endef

$(TRACE_BUILD_1_3):
	mkdir -p $@

$(TRACE_BUILD_1_3)/%.f: FORCE | $(TRACE_BUILD_1_3)
	$(file >$@,$(trace_files_1_3_$*))

.PRECIOUS: $(TRACE_BUILD_1_3)/%.f

$(TRACE_BUILD_1_3)/sky130.log: $(SKY130_BUILD_1_3)/prd_top.v
$(TRACE_BUILD_1_3)/ihp.log: $(IHP_NETLISTS_1_3)

# The runs read the copy's cases, as the patched bench does in sign-off.
$(TRACE_BUILD_1_3)/%.log: $(TRACE_BUILD_1_3)/%.f $(BENCH_SOURCES_1_3)
	$$($(MAKE) -s --no-print-directory -f tools/sim.mk sim-command-SIM_RUN BENCH_FILES=$<) \
	  +test=trace +cases=$(ECO13_SRC)/tests/cases +period_ns=8 > $@ 2>&1 || echo "simulator exit status $$?" >> $@

# named targets
.PHONY: source-1_3 synth-prd_top_1_3 sky130-ref-1_3 trace-1_3
source-1_3: $(ECO13_DESIGN)
synth-prd_top_1_3: $(TOP_1_3)/synth.v
sky130-ref-1_3: $(SKY130_BUILD_1_3)/prd_top.v

trace-1_3: $(TRACE_BUILD_1_3)/sky130.log $(TRACE_BUILD_1_3)/ihp.log
	$(PYTHON) scripts/trace_compare.py $^ | tee $(TRACE_BUILD_1_3)/compare.txt; test $${PIPESTATUS[0]} -eq 0
	$(PYTHON) scripts/trace_compare.py --selftest $(TRACE_BUILD_1_3)/sky130.log > $(TRACE_BUILD_1_3)/selftest.log || \
	  (cat $(TRACE_BUILD_1_3)/selftest.log; false)

# The all-masked replay at REPS code 7 (R = 128), about four million cycles,
# runs outside the bench's time budget on the patched RTL.
MASK_R128 := build/eco13/mask_r128

$(MASK_R128)/cases/mask_all/case.txt: $(ECO13_DESIGN)
	rm -rf $(MASK_R128)/cases && mkdir -p $(MASK_R128)
	cd $(ECO13_SRC) && $(PYTHON) -m model.gen_cases --mask-reps 7 --output $(CURDIR)/$(MASK_R128)/cases > $(CURDIR)/$(MASK_R128)/gen.log

$(MASK_R128)/errors.log: $(MASK_R128)/cases/mask_all/case.txt
	cd $(ECO13_SRC) && $$($(MAKE) -s --no-print-directory -C $(CURDIR) -f tools/sim.mk sim-command-SIM_RUN BENCH_FILES=tb/prd_tb.f) \
	  +test=errors +cases=$(CURDIR)/$(MASK_R128)/cases > $(CURDIR)/$@.new 2>&1 || echo "simulator exit status $$?" >> $(CURDIR)/$@.new
	mv $@.new $@

.PHONY: mask-r128
mask-r128: $(MASK_R128)/errors.log
	@tail -n 3 $<
	@test "$$(grep -v '^- ' $< | tail -n 1)" = "BENCH PASS" && ! grep -q 'BENCH FAIL\|simulator exit status' $<
