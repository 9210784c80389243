# Layout flow targets for both levels

FLOW_THREADS ?= 8

# Parasitics come from OpenROAD's extractor, which sign-off also uses.
EXTRACT ?= openroad -exit -no_splash -threads 4
LEVELS := prd_ant prd_top

# Each level synthesizes the RTL files of its own design description, so a
# change to the top's RTL leaves the partition as it is.
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
RTL_FILES_prd_ant := $(call design_files,designs/prd_ant.json)
RTL_FILES_prd_top := $(call design_files,design.json)
FLOW_LIBRARY := flow/lib/common.tcl flow/lib/scan.tcl $(wildcard tools/hooks/*.tcl)

# Each stage depends on a stamp that holds the sha256 of its inputs and is
# rewritten only when that changes, so a touched file reruns nothing.
define update_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

# Every stage reads the level's constraints and, at the top, the partition's
# abstract, so both count as inputs of each.
ANT_ABSTRACT_SOURCE ?= 5_final
ANT_ABSTRACT := build/prd_ant/abstract/prd_ant.lef \
  $(foreach corner,slow fast typ,build/prd_ant/abstract/prd_ant_$(corner).lib)
STAGE_INPUTS_prd_ant := constraints/prd_ant.sdc
STAGE_INPUTS_prd_top := constraints/prd_top.sdc $(ANT_ABSTRACT)

# $(call layout_stage,LEVEL,STAGE,SCRIPT,INPUTS): SCRIPT writes build/LEVEL/STAGE.odb
define layout_stage
build/$(1)/stamps/$(2): $(4) $(STAGE_INPUTS_$(1)) $(FLOW_LIBRARY) flow/$(1)/setup.tcl $(3) FORCE
	$$(update_stamp)

build/$(1)/$(2).odb: build/$(1)/stamps/$(2)
	@mkdir -p build/$(1)/logs
	FLOW_LEVEL=$(1) $$(LAYOUT) -log build/$(1)/logs/$(2).log $(3) > /dev/null || \
	  (tail -30 build/$(1)/logs/$(2).log; false)
endef

# synthesis
build/prd_ant/stamps/synth: $(RTL_FILES_prd_ant) constraints/prd_ant.sdc tools/synth.tcl FORCE
	$(update_stamp)

build/prd_ant/synth.v: build/prd_ant/stamps/synth
	@mkdir -p build/prd_ant/logs
	$(SYNTHESIZE) top=prd_ant out=build/prd_ant sdc=constraints/prd_ant.sdc threads=$(FLOW_THREADS) \
	  reset=rst_n -- $(RTL_FILES_prd_ant) \
	  > build/prd_ant/logs/synth.log 2>&1 || (tail -30 build/prd_ant/logs/synth.log; false)

build/prd_top/stamps/synth: $(RTL_FILES_prd_top) constraints/prd_top.sdc tools/synth.tcl FORCE
	$(update_stamp)

# The partition stays a black box here and arrives as its abstract in layout.
build/prd_top/synth.v: build/prd_top/stamps/synth
	@mkdir -p build/prd_top/logs
	$(SYNTHESIZE) top=prd_top out=build/prd_top sdc=constraints/prd_top.sdc threads=$(FLOW_THREADS) \
	  blackbox=prd_ant reset=rst_n reset=presetn -- $(RTL_FILES_prd_top) \
	  > build/prd_top/logs/synth.log 2>&1 || (tail -30 build/prd_top/logs/synth.log; false)

# partition
$(eval $(call layout_stage,prd_ant,1_floorplan,flow/prd_ant/floorplan.tcl,build/prd_ant/synth.v flow/prd_ant/pdn.tcl flow/prd_ant/pins.tcl))
$(eval $(call layout_stage,prd_ant,2_place,flow/prd_ant/place.tcl,build/prd_ant/1_floorplan.odb flow/prd_ant/scan.tcl))
$(eval $(call layout_stage,prd_ant,3_clock,flow/prd_ant/clock.tcl,build/prd_ant/2_place.odb))
$(eval $(call layout_stage,prd_ant,4_route,flow/lib/route.tcl,build/prd_ant/3_clock.odb))
$(eval $(call layout_stage,prd_ant,5_final,flow/lib/final.tcl,build/prd_ant/4_route.odb))
$(eval $(call layout_stage,prd_ant,6_eco,flow/prd_ant/eco.tcl,build/prd_ant/5_final.odb))

# Abstract of the partition for the top: LEF and one Liberty view a corner,
# each corner in a session of its own. From the final database the views
# take the extracted parasitics of their own corner.
ANT_ABSTRACT_PARASITICS := $(if $(filter 5_final,$(ANT_ABSTRACT_SOURCE)),\
  $(foreach corner,slow typ fast,build/prd_ant/5_final_$(corner).spef))

build/prd_ant/stamps/abstract: build/prd_ant/$(ANT_ABSTRACT_SOURCE).odb $(ANT_ABSTRACT_PARASITICS) flow/lib/abstract.tcl \
  flow/lib/common.tcl flow/prd_ant/setup.tcl constraints/prd_ant.sdc FORCE
	$(update_stamp)

# The fast session compares its clock-to-output with the slow view's, so the
# slow view is written first.
$(ANT_ABSTRACT) &: build/prd_ant/stamps/abstract
	@mkdir -p build/prd_ant/abstract build/prd_ant/logs
	rm -f $(ANT_ABSTRACT)
	for corner in slow typ fast; do \
	  FLOW_LEVEL=prd_ant ABSTRACT_SOURCE=$(ANT_ABSTRACT_SOURCE) ABSTRACT_CORNER=$$corner \
	    $(LAYOUT) -log build/prd_ant/logs/abstract_$$corner.log flow/lib/abstract.tcl > /dev/null || \
	    { tail -30 build/prd_ant/logs/abstract_$$corner.log; exit 1; }; \
	done

# The top's stitch counts the partition's chains in its routed netlist.
build/prd_ant/scan_chains.txt: build/prd_ant/5_final.odb scripts/chain_lengths.py
	$(PYTHON) scripts/chain_lengths.py build/prd_ant/5_final.v > $@.new
	mv $@.new $@

# top
$(eval $(call layout_stage,prd_top,1_floorplan,flow/prd_top/floorplan.tcl,build/prd_top/synth.v flow/prd_top/pdn.tcl flow/prd_top/pins.tcl))
$(eval $(call layout_stage,prd_top,2_place,flow/prd_top/place.tcl,build/prd_top/1_floorplan.odb flow/prd_top/scan.tcl build/prd_ant/scan_chains.txt))
$(eval $(call layout_stage,prd_top,3_clock,flow/prd_top/clock.tcl,build/prd_top/2_place.odb))
$(eval $(call layout_stage,prd_top,4_route,flow/lib/route.tcl,build/prd_top/3_clock.odb))
$(eval $(call layout_stage,prd_top,5_final,flow/lib/final.tcl,build/prd_top/4_route.odb))
$(eval $(call layout_stage,prd_top,6_eco,flow/prd_top/eco.tcl,build/prd_top/5_final.odb))

# GDS
# KLayout streams each level's final DEF with the kit's cell and SRAM
# layouts, and the top with the partition's own GDS. Fill then goes into the
# level's top cell. The partition keeps its TopMetal2 fill clear of the top's
# straps, so it reads them from the top's floorplan.
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CELL_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
ANT_GDS_LEFS := $(CELL_LEFS) $(SRAM_DIR)/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
ANT_GDS_LAYOUTS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds
TOP_GDS_LEFS := $(CELL_LEFS) $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef build/prd_ant/abstract/prd_ant.lef
TOP_GDS_LAYOUTS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_DIR)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds \
  build/prd_ant/5_final.gds

FILL_OPTIONS_prd_ant := -rd parent=build/prd_top/1_floorplan.def
FILL_OPTIONS_prd_top := -rd blocks=prd_ant

build/prd_ant/stamps/gds: build/prd_ant/5_final.odb build/prd_top/1_floorplan.odb flow/lib/gds.py flow/lib/fill.py FORCE
	$(update_stamp)

build/prd_ant/5_final.gds: build/prd_ant/stamps/gds
	klayout -zz -rd routed=build/prd_ant/5_final.def -rd out=build/prd_ant/5_unfilled.gds -rd lefs="$(ANT_GDS_LEFS)" \
	  -rd layouts="$(ANT_GDS_LAYOUTS)" -r flow/lib/gds.py > build/prd_ant/logs/gds.log 2>&1 || \
	  (tail -20 build/prd_ant/logs/gds.log; false)
	klayout -zz -rd gds=build/prd_ant/5_unfilled.gds -rd out=$@ $(FILL_OPTIONS_prd_ant) \
	  -rd boxes=build/prd_ant/5_fill.txt -r flow/lib/fill.py > build/prd_ant/logs/fill.log 2>&1 || (tail -20 build/prd_ant/logs/fill.log; false)

build/prd_top/stamps/gds: build/prd_top/5_final.odb build/prd_ant/5_final.gds flow/lib/gds.py flow/lib/fill.py FORCE
	$(update_stamp)

build/prd_top/5_final.gds: build/prd_top/stamps/gds
	klayout -zz -rd routed=build/prd_top/5_final.def -rd out=build/prd_top/5_unfilled.gds -rd lefs="$(TOP_GDS_LEFS)" \
	  -rd layouts="$(TOP_GDS_LAYOUTS)" -r flow/lib/gds.py > build/prd_top/logs/gds.log 2>&1 || \
	  (tail -20 build/prd_top/logs/gds.log; false)
	klayout -zz -rd gds=build/prd_top/5_unfilled.gds -rd out=$@ $(FILL_OPTIONS_prd_top) \
	  -rd boxes=build/prd_top/5_fill.txt -r flow/lib/fill.py > build/prd_top/logs/fill.log 2>&1 || (tail -20 build/prd_top/logs/fill.log; false)

# Activ fill without the routing
# The level's unfilled layout loses its routing and is filled again, and its
# Activ fill must equal the release layout's, so that a metal-only change
# keeps every layer below Metal1.
build/%/activ/check.txt: build/%/5_final.gds flow/lib/activ_check.py flow/lib/fill.py
	@mkdir -p build/$*/activ
	klayout -zz -rd unfilled=build/$*/5_unfilled.gds -rd stripped=build/$*/activ/bare_unfilled.gds \
	  $(FILL_OPTIONS_$*) -r flow/lib/activ_check.py > build/$*/logs/activ_strip.log 2>&1 || (cat build/$*/logs/activ_strip.log; false)
	klayout -zz -rd gds=build/$*/activ/bare_unfilled.gds -rd out=build/$*/activ/bare.gds $(FILL_OPTIONS_$*) \
	  -r flow/lib/fill.py > build/$*/logs/activ_fill.log 2>&1 || (tail -20 build/$*/logs/activ_fill.log; false)
	klayout -zz -rd filled=build/$*/5_final.gds -rd compare=build/$*/activ/bare.gds $(FILL_OPTIONS_$*) -r flow/lib/activ_check.py > $@.new 2>&1 || \
	  (cat $@.new; false)
	cat build/$*/logs/activ_strip.log $@.new
	mv $@.new $@

# timing with fill
# One session extracts each level without and with its fill, then one
# session a mode and corner times both, as sign-off does.
build/%/fill_timing/summary.txt: build/%/5_final.gds flow/lib/fill_timing.tcl
	@mkdir -p build/$*/fill_timing
	FLOW_LEVEL=$* $(EXTRACT) -log build/$*/logs/fill_extract.log flow/lib/fill_timing.tcl > /dev/null || \
	  (tail -20 build/$*/logs/fill_extract.log; false)
	for mode in func shift; do \
	  for corner in slow fast; do \
	    FLOW_LEVEL=$* FILL_MODE=$$mode FILL_CORNER=$$corner \
	      $(LAYOUT) -log build/$*/logs/fill_$${mode}_$$corner.log flow/lib/fill_timing.tcl > /dev/null || \
	      { tail -20 build/$*/logs/fill_$${mode}_$$corner.log; exit 1; }; \
	  done; \
	done
	grep -h "^fill_timing:" build/$*/logs/fill_extract.log build/$*/logs/fill_func_*.log build/$*/logs/fill_shift_*.log > $@.new
	test $$(grep -c " setup " $@.new) -eq 8
	mv $@.new $@

# pictures
doc/img/%_place.png: build/%/2_place.odb flow/lib/picture.tcl
	@mkdir -p doc/img
	QT_QPA_PLATFORM=offscreen FLOW_LEVEL=$* PICTURE_STAGE=2_place PICTURE_FILE=$@ \
	  openroad -exit -no_splash -no_init flow/lib/picture.tcl > build/$*/logs/picture.log 2>&1

doc/img/%_routed.png: build/%/5_final.odb flow/lib/picture.tcl
	@mkdir -p doc/img
	QT_QPA_PLATFORM=offscreen FLOW_LEVEL=$* PICTURE_STAGE=5_final PICTURE_FILE=$@ \
	  openroad -exit -no_splash -no_init flow/lib/picture.tcl > build/$*/logs/picture_routed.log 2>&1

# named targets
.PHONY: flow activ-check FORCE $(foreach level,$(LEVELS),synth-$(level) floorplan-$(level) place-$(level) clock-$(level) route-$(level) final-$(level) gds-$(level) eco-$(level)) abstract-prd_ant pictures check-floorplan fill-timing
FORCE:

$(foreach level,$(LEVELS),$(eval synth-$(level): build/$(level)/synth.v))
$(foreach level,$(LEVELS),$(eval floorplan-$(level): build/$(level)/1_floorplan.odb))
$(foreach level,$(LEVELS),$(eval place-$(level): build/$(level)/2_place.odb))
$(foreach level,$(LEVELS),$(eval clock-$(level): build/$(level)/3_clock.odb))
$(foreach level,$(LEVELS),$(eval route-$(level): build/$(level)/4_route.odb))
$(foreach level,$(LEVELS),$(eval final-$(level): build/$(level)/5_final.odb))
$(foreach level,$(LEVELS),$(eval gds-$(level): build/$(level)/5_final.gds))
$(foreach level,$(LEVELS),$(eval eco-$(level): build/$(level)/6_eco.odb))
abstract-prd_ant: $(ANT_ABSTRACT)
fill-timing: build/prd_ant/fill_timing/summary.txt build/prd_top/fill_timing/summary.txt
activ-check: build/prd_ant/activ/check.txt build/prd_top/activ/check.txt
pictures: doc/img/prd_ant_place.png doc/img/prd_top_place.png doc/img/prd_ant_routed.png doc/img/prd_top_routed.png

check-floorplan: build/prd_ant/2_place.odb build/prd_top/2_place.odb
	python3 scripts/check_floorplan.py --selftest prd_ant build/prd_ant/2_place.def
	python3 scripts/check_floorplan.py --selftest prd_top build/prd_top/2_place.def

flow: gds-prd_ant gds-prd_top

# routed delays of the clk and pclk crossings
build/prd_top/reports/crossings.txt: build/prd_top/5_final.odb build/prd_top/5_final_slow.spef flow/lib/crossings.tcl \
  constraints/prd_top.sdc
	$(LAYOUT) -log build/prd_top/logs/crossings.log flow/lib/crossings.tcl > /dev/null || \
	  (tail -20 build/prd_top/logs/crossings.log; false)
	grep '^crossings:' build/prd_top/logs/crossings.log > $@.new
	test $$(grep -c 'worst_delay_ns' $@.new) -eq 4
	mv $@.new $@

.PHONY: crossing-report
crossing-report: build/prd_top/reports/crossings.txt
	cat $<
