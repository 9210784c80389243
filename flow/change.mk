# Release 1.3: the metal-only change on release 1.2's routed top
#
# The change reads release 1.2's final top, whose DEF and GDS must first
# reproduce the recorded checksums, and writes a flow variant beside it.

CHANGE_BUILD := build/prd_top_1_3
CHANGE_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib

$(CHANGE_BUILD)/base_checksums.txt: build/prd_ant/5_final.gds build/prd_top/5_final.gds \
  scripts/checksums.py $(RELEASE_CHECKSUMS)
	@mkdir -p $(@D)
	$(PYTHON) scripts/checksums.py $(RELEASE_CHECKSUMS) > $@.new || (cat $@.new; rm -f $@.new; false)
	mv $@.new $@

# address decode nets of the base netlist, found by their function
$(CHANGE_BUILD)/decode_nets.tcl: build/prd_top/5_final.v scripts/decode_nets.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/decode_nets.py build/prd_top/5_final.v $(CHANGE_LIBERTY) --out $@ --selftest

$(CHANGE_BUILD)/stamps/change: $(CHANGE_BUILD)/base_checksums.txt $(CHANGE_BUILD)/decode_nets.tcl \
  build/prd_top/5_final.odb build/prd_top/5_final_slow.spef build/prd_top/5_final_fast.spef \
  flow/prd_top/change.tcl $(STAGE_INPUTS_prd_top) $(FLOW_LIBRARY) flow/prd_top/setup.tcl FORCE
	$(update_stamp)

$(CHANGE_BUILD)/5_final.odb: $(CHANGE_BUILD)/stamps/change
	@mkdir -p $(CHANGE_BUILD)/logs
	CHANGE_BUILD=$(CHANGE_BUILD) FLOW_LEVEL=prd_top $(LAYOUT) -log $(CHANGE_BUILD)/logs/change.log \
	  flow/prd_top/change.tcl > /dev/null || (tail -30 $(CHANGE_BUILD)/logs/change.log; false)

$(CHANGE_BUILD)/5_final.def: $(CHANGE_BUILD)/5_final.odb ;

$(foreach corner,slow typ fast,$(CHANGE_BUILD)/5_final_$(corner).spef) &: $(CHANGE_BUILD)/5_final.odb flow/lib/spef.tcl
	FLOW_LEVEL=prd_top FLOW_BUILD=$(CHANGE_BUILD) $(EXTRACT) -log $(CHANGE_BUILD)/logs/spef.log flow/lib/spef.tcl > /dev/null || \
	  (tail -20 $(CHANGE_BUILD)/logs/spef.log; false)

# GDS, streamed and filled as release 1.2's top
$(CHANGE_BUILD)/stamps/gds: $(CHANGE_BUILD)/5_final.odb build/prd_ant/5_final.gds flow/lib/gds.py flow/lib/fill.py FORCE
	$(update_stamp)

$(CHANGE_BUILD)/5_final.gds: $(CHANGE_BUILD)/stamps/gds
	klayout -zz -rd routed=$(CHANGE_BUILD)/5_final.def -rd out=$(CHANGE_BUILD)/5_unfilled.gds -rd lefs="$(TOP_GDS_LEFS)" \
	  -rd layouts="$(TOP_GDS_LAYOUTS)" -r flow/lib/gds.py > $(CHANGE_BUILD)/logs/gds.log 2>&1 || \
	  (tail -20 $(CHANGE_BUILD)/logs/gds.log; false)
	klayout -zz -rd gds=$(CHANGE_BUILD)/5_unfilled.gds -rd out=$@ $(FILL_OPTIONS_prd_top) \
	  -rd boxes=$(CHANGE_BUILD)/5_fill.txt -r flow/lib/fill.py > $(CHANGE_BUILD)/logs/fill.log 2>&1 || \
	  (tail -20 $(CHANGE_BUILD)/logs/fill.log; false)

# Every layer below Metal1 equals release 1.2's, and the record lists the
# layers of the top's own drawing that differ.
$(CHANGE_BUILD)/base_layers.txt: $(CHANGE_BUILD)/5_final.gds build/prd_top/5_final.gds flow/lib/activ_check.py
	klayout -zz -rd filled=$(CHANGE_BUILD)/5_final.gds -rd compare=build/prd_top/5_final.gds $(FILL_OPTIONS_prd_top) \
	  -r flow/lib/activ_check.py > $@.new 2>&1 || (cat $@.new; false)
	cat $@.new
	mv $@.new $@

$(CHANGE_BUILD)/changed_layers.txt: $(CHANGE_BUILD)/5_final.gds build/prd_top/5_final.gds flow/lib/layer_diff.py
	klayout -zz -rd first=build/prd_top/5_final.gds -rd second=$(CHANGE_BUILD)/5_final.gds $(FILL_OPTIONS_prd_top) \
	  -r flow/lib/layer_diff.py > $@.new 2>&1 || (cat $@.new; false)
	grep -v " same," $@.new
	mv $@.new $@

.PHONY: change
change: $(CHANGE_BUILD)/5_final.gds $(foreach corner,slow typ fast,$(CHANGE_BUILD)/5_final_$(corner).spef) \
  $(CHANGE_BUILD)/base_layers.txt $(CHANGE_BUILD)/changed_layers.txt

# hand-off views of the release 1.3 top, beside release 1.2's
CHANGE_VIEWS := $(CHANGE_BUILD)/abstract/prd_top.lef \
  $(foreach corner,slow fast typ,$(CHANGE_BUILD)/abstract/prd_top_$(corner).lib)

$(CHANGE_VIEWS) &: $(CHANGE_BUILD)/5_final.odb flow/lib/abstract.tcl \
  $(foreach corner,slow typ fast,$(CHANGE_BUILD)/5_final_$(corner).spef)
	@mkdir -p $(CHANGE_BUILD)/abstract $(CHANGE_BUILD)/logs
	for corner in slow fast typ; do \
	  FLOW_LEVEL=prd_top FLOW_BUILD=$(CHANGE_BUILD) ABSTRACT_SOURCE=5_final ABSTRACT_CORNER=$$corner \
	    $(LAYOUT) -log $(CHANGE_BUILD)/logs/abstract_$$corner.log flow/lib/abstract.tcl > /dev/null || \
	    { tail -30 $(CHANGE_BUILD)/logs/abstract_$$corner.log; exit 1; }; \
	done

define change_sdc
$(CHANGE_BUILD)/handoff/prd_top_$(1).sdc: $(CHANGE_BUILD)/5_final.odb $(CHANGE_BUILD)/5_final_slow.spef \
  $(CHANGE_BUILD)/5_final_fast.spef constraints/prd_top.sdc flow/lib/handoff_sdc.tcl flow/lib/common.tcl
	FLOW_LEVEL=prd_top FLOW_BUILD=$(CHANGE_BUILD) HANDOFF_MODE=$(1) HANDOFF_STEP=write $$(LAYOUT) \
	  -log $(CHANGE_BUILD)/logs/handoff_$(1).log flow/lib/handoff_sdc.tcl > /dev/null || \
	  (tail -20 $(CHANGE_BUILD)/logs/handoff_$(1).log; false)
	FLOW_LEVEL=prd_top FLOW_BUILD=$(CHANGE_BUILD) HANDOFF_MODE=$(1) HANDOFF_STEP=check $$(LAYOUT) \
	  -log $(CHANGE_BUILD)/logs/handoff_check_$(1).log flow/lib/handoff_sdc.tcl > /dev/null || \
	  (tail -5 $(CHANGE_BUILD)/logs/handoff_check_$(1).log; rm -f $$@; false)
	@grep '^handoff:' $(CHANGE_BUILD)/logs/handoff_check_$(1).log
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call change_sdc,$(mode))))

# The chip takes release 1.3's top with release 1.2's partition.
.PHONY: handoff-1_3
handoff-1_3: change $(CHANGE_VIEWS) $(foreach mode,$(HANDOFF_MODES),$(CHANGE_BUILD)/handoff/prd_top_$(mode).sdc) \
  $(ANT_ABSTRACT) $(HANDOFF_SDC) sky130-ref-1_3
	rm -rf build/handoff_1_3
	mkdir -p build/handoff_1_3/gds build/handoff_1_3/lef build/handoff_1_3/lib build/handoff_1_3/netlist \
	  build/handoff_1_3/spef build/handoff_1_3/sdc
	cp $(CHANGE_BUILD)/5_final.gds build/handoff_1_3/gds/prd_top.gds
	cp build/prd_ant/5_final.gds build/handoff_1_3/gds/prd_ant.gds
	cp $(CHANGE_BUILD)/abstract/prd_top.lef build/prd_ant/abstract/prd_ant.lef build/handoff_1_3/lef/
	for corner in slow typ fast; do \
	  cp $(CHANGE_BUILD)/abstract/prd_top_$$corner.lib build/prd_ant/abstract/prd_ant_$$corner.lib build/handoff_1_3/lib/; \
	  cp $(CHANGE_BUILD)/5_final_$$corner.spef build/handoff_1_3/spef/prd_top_$$corner.spef; \
	  cp build/prd_ant/5_final_$$corner.spef build/handoff_1_3/spef/prd_ant_$$corner.spef; \
	done
	cp $(CHANGE_BUILD)/5_final.v build/handoff_1_3/netlist/prd_top.v
	cp build/prd_ant/5_final.v build/handoff_1_3/netlist/prd_ant.v
	for mode in $(HANDOFF_MODES); do \
	  cp $(CHANGE_BUILD)/handoff/prd_top_$$mode.sdc build/prd_ant/handoff/prd_ant_$$mode.sdc build/handoff_1_3/sdc/; \
	done
	cp $(SKY130_BUILD_1_3)/prd_top.v build/handoff_1_3/netlist/prd_top_sky130_reference.v
	cd build/handoff_1_3 && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	ls -lR build/handoff_1_3

doc/img/prd_top_1_3_routed.png: $(CHANGE_BUILD)/5_final.odb flow/lib/picture.tcl
	@mkdir -p doc/img
	QT_QPA_PLATFORM=offscreen FLOW_LEVEL=prd_top FLOW_BUILD=$(CHANGE_BUILD) PICTURE_STAGE=5_final PICTURE_FILE=$@ \
	  openroad -exit -no_splash -no_init flow/lib/picture.tcl > $(CHANGE_BUILD)/logs/picture.log 2>&1

# The release 1.3 layout must come out of every rebuild unchanged.
CHANGE_CHECKSUMS := build/prd_ant/5_final.def build/prd_ant/5_final.gds $(CHANGE_BUILD)/5_final.def $(CHANGE_BUILD)/5_final.gds

.PHONY: checksums-1_3
checksums-1_3: $(CHANGE_BUILD)/5_final.gds gds-prd_ant
	$(PYTHON) scripts/checksums.py runs/checksums_1_3.txt --files $(CHANGE_CHECKSUMS)
