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
	$(PYTHON) scripts/eco_design.py design.json --root $(ECO13_SRC) --out $@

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

# named targets
.PHONY: source-1_3 synth-prd_top_1_3 sky130-ref-1_3
source-1_3: $(ECO13_DESIGN)
synth-prd_top_1_3: $(TOP_1_3)/synth.v
sky130-ref-1_3: $(SKY130_BUILD_1_3)/prd_top.v
