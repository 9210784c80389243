# Trial layouts of the 150 MHz grade on the release RTL

# workspace
# The trial runs the release flow's scripts unchanged, from a workspace whose
# constraints/prd_ant.sdc and constraints/prd_top.sdc are the grade's files.
# Every other source folder is a link to this checkout, and the workspace has
# a build folder of its own, so no release stamp or layout is touched. The
# links are absolute, because build/ may itself be a link out of the checkout.
TRIAL ?= build/trial150
TRIAL_BUILD := $(TRIAL)/build
TRIAL_SOURCES := flow tools scripts rtl designs model tb tests
TRIAL_CORES ?= 4

# An RTL fix is measured in a workspace of its own, on a copy of the RTL
# with a patch applied (TRIAL=build/trial150_NAME
# TRIAL_RTL_PATCH=flow/trial150/LEVEL_NAME.patch); rtl/ itself stays as it is.
TRIAL_RTL_PATCH ?=
TRIAL_LINKS := $(filter-out $(if $(TRIAL_RTL_PATCH),rtl),$(TRIAL_SOURCES))

$(TRIAL)/workspace.txt: flow/trial150/trial.mk $(TRIAL_RTL_PATCH) FORCE
	@mkdir -p $(TRIAL_BUILD) $(TRIAL)/constraints
	@for name in $(TRIAL_LINKS); do ln -sfn $(CURDIR)/$$name $(TRIAL)/$$name; done
	@for level in prd_ant prd_top; do ln -sfn $(CURDIR)/constraints/$${level}_150.sdc $(TRIAL)/constraints/$$level.sdc; done
	$(if $(TRIAL_RTL_PATCH),@rm -rf $(TRIAL)/rtl && cp -r rtl $(TRIAL)/rtl && patch -s -p0 -d $(TRIAL) < $(TRIAL_RTL_PATCH))
	@cd $(TRIAL) && for name in $(TRIAL_LINKS) constraints/*.sdc; do echo "$$name -> $$(readlink $$name)"; done > workspace.txt.new
	$(if $(TRIAL_RTL_PATCH),@sha256sum $(TRIAL_RTL_PATCH) $$(find $(TRIAL)/rtl -type f | sort) >> $@.new)
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# A trial stage takes the trial's own script where flow/trial150 has one
# (LEVEL_STAGE.tcl), and the release script otherwise.
trial_script = $(firstword $(wildcard flow/trial150/$(1)_$(2).tcl) flow/$(1)/$(2).tcl)
# Every trial script of a level counts as an input of each of its stages,
# since a stage script may source the level's procs.
TRIAL_INPUTS_prd_ant := constraints/prd_ant_150.sdc $(TRIAL)/workspace.txt $(wildcard flow/trial150/prd_ant_*.tcl)
TRIAL_INPUTS_prd_top := constraints/prd_top_150.sdc $(TRIAL)/workspace.txt $(wildcard flow/trial150/prd_top_*.tcl)

# $(call trial_stage,LEVEL,STAGE,SCRIPT,INPUTS): SCRIPT writes TRIAL_BUILD/LEVEL/STAGE.odb
define trial_stage
$(TRIAL_BUILD)/$(1)/stamps/$(2): $(4) $(TRIAL_INPUTS_$(1)) $(FLOW_LIBRARY) flow/$(1)/setup.tcl $(3) FORCE
	$$(update_stamp)

$(TRIAL_BUILD)/$(1)/$(2).odb: $(TRIAL_BUILD)/$(1)/stamps/$(2)
	@mkdir -p $(TRIAL_BUILD)/$(1)/logs
	cd $(TRIAL) && FLOW_LEVEL=$(1) $$(LAYOUT) -log build/$(1)/logs/$(2).log $(3) > /dev/null || \
	  (tail -30 build/$(1)/logs/$(2).log; false)
endef

# synthesis
$(TRIAL_BUILD)/prd_ant/stamps/synth: $(RTL_FILES_prd_ant) $(TRIAL_INPUTS_prd_ant) tools/synth.tcl FORCE
	$(update_stamp)

$(TRIAL_BUILD)/prd_ant/synth.v: $(TRIAL_BUILD)/prd_ant/stamps/synth
	@mkdir -p $(TRIAL_BUILD)/prd_ant/logs
	cd $(TRIAL) && $(SYNTHESIZE) top=prd_ant out=build/prd_ant sdc=constraints/prd_ant.sdc threads=$(FLOW_THREADS) \
	  reset=rst_n -- $(RTL_FILES_prd_ant) \
	  > build/prd_ant/logs/synth.log 2>&1 || (tail -30 build/prd_ant/logs/synth.log; false)

$(TRIAL_BUILD)/prd_top/stamps/synth: $(RTL_FILES_prd_top) $(TRIAL_INPUTS_prd_top) tools/synth.tcl FORCE
	$(update_stamp)

$(TRIAL_BUILD)/prd_top/synth.v: $(TRIAL_BUILD)/prd_top/stamps/synth
	@mkdir -p $(TRIAL_BUILD)/prd_top/logs
	cd $(TRIAL) && $(SYNTHESIZE) top=prd_top out=build/prd_top sdc=constraints/prd_top.sdc threads=$(FLOW_THREADS) \
	  blackbox=prd_ant reset=rst_n reset=presetn -- $(RTL_FILES_prd_top) \
	  > build/prd_top/logs/synth.log 2>&1 || (tail -30 build/prd_top/logs/synth.log; false)

# partition
$(eval $(call trial_stage,prd_ant,1_floorplan,$(call trial_script,prd_ant,floorplan),\
  $(TRIAL_BUILD)/prd_ant/synth.v flow/prd_ant/pdn.tcl flow/prd_ant/pins.tcl))
$(eval $(call trial_stage,prd_ant,2_place,$(call trial_script,prd_ant,place),\
  $(TRIAL_BUILD)/prd_ant/1_floorplan.odb flow/prd_ant/scan.tcl))
$(eval $(call trial_stage,prd_ant,3_clock,$(call trial_script,prd_ant,clock),$(TRIAL_BUILD)/prd_ant/2_place.odb))
$(eval $(call trial_stage,prd_ant,4_global_route,flow/trial150/global_route.tcl,$(TRIAL_BUILD)/prd_ant/3_clock.odb))

# Abstract of the partition for the top's trial, one corner a session as in
# the release flow, from the global route so that the views carry wire
# estimates of the routes.
TRIAL_ABSTRACT_SOURCE ?= 4_global_route
TRIAL_ANT_ABSTRACT := $(TRIAL_BUILD)/prd_ant/abstract/prd_ant.lef \
  $(foreach corner,slow fast typ,$(TRIAL_BUILD)/prd_ant/abstract/prd_ant_$(corner).lib)

$(TRIAL_BUILD)/prd_ant/stamps/abstract: $(TRIAL_BUILD)/prd_ant/$(TRIAL_ABSTRACT_SOURCE).odb flow/lib/abstract.tcl \
  flow/lib/common.tcl flow/prd_ant/setup.tcl $(TRIAL_INPUTS_prd_ant) FORCE
	$(update_stamp)

$(TRIAL_ANT_ABSTRACT) &: $(TRIAL_BUILD)/prd_ant/stamps/abstract
	@mkdir -p $(TRIAL_BUILD)/prd_ant/abstract $(TRIAL_BUILD)/prd_ant/logs
	rm -f $(TRIAL_ANT_ABSTRACT)
	for corner in slow typ fast; do \
	  (cd $(TRIAL) && FLOW_LEVEL=prd_ant ABSTRACT_SOURCE=$(TRIAL_ABSTRACT_SOURCE) ABSTRACT_CORNER=$$corner \
	    $(LAYOUT) -log build/prd_ant/logs/abstract_$$corner.log flow/lib/abstract.tcl > /dev/null) || \
	    { tail -30 $(TRIAL_BUILD)/prd_ant/logs/abstract_$$corner.log; exit 1; }; \
	done

# The top's stitch counts the partition's chains in the trial's netlist.
$(TRIAL_BUILD)/prd_ant/scan_chains.txt: $(TRIAL_BUILD)/prd_ant/3_clock.v scripts/chain_lengths.py
	$(PYTHON) scripts/chain_lengths.py $< > $@.new
	mv $@.new $@

# top
TRIAL_INPUTS_prd_top += $(TRIAL_ANT_ABSTRACT)
$(eval $(call trial_stage,prd_top,1_floorplan,$(call trial_script,prd_top,floorplan),\
  $(TRIAL_BUILD)/prd_top/synth.v flow/prd_top/pdn.tcl flow/prd_top/pins.tcl))
$(eval $(call trial_stage,prd_top,2_place,$(call trial_script,prd_top,place),\
  $(TRIAL_BUILD)/prd_top/1_floorplan.odb flow/prd_top/scan.tcl $(TRIAL_BUILD)/prd_ant/scan_chains.txt))
$(eval $(call trial_stage,prd_top,3_clock,$(call trial_script,prd_top,clock),$(TRIAL_BUILD)/prd_top/2_place.odb))
$(eval $(call trial_stage,prd_top,4_global_route,flow/trial150/global_route.tcl,$(TRIAL_BUILD)/prd_top/3_clock.odb))

# netlist and typical parasitics after the clock tree, for the power estimate
$(TRIAL_BUILD)/%/3_clock.v $(TRIAL_BUILD)/%/3_clock_typ.spef: $(TRIAL_BUILD)/%/3_clock.odb flow/trial150/views.tcl
	cd $(TRIAL) && FLOW_LEVEL=$* $(LAYOUT) -log build/$*/logs/views.log flow/trial150/views.tcl > /dev/null || \
	  (tail -30 build/$*/logs/views.log; false)

# constraints and taps on the placed trial
define trial_checks
.PHONY: trial-early-$(1) trial-picture-$(1)
trial-early-$(1): $(TRIAL_BUILD)/$(1)/2_place.odb
	$$(SIGNOFF) run signoff/$(1)_150.toml --early $(TRIAL_BUILD)/$(1)/2_place.def -j $$(TRIAL_CORES) \
	  --out build/ci/trial-$(1)-early

trial-picture-$(1): $(TRIAL_BUILD)/$(1)/2_place.odb
	cd $(TRIAL) && QT_QPA_PLATFORM=offscreen FLOW_LEVEL=$(1) FLOW_BUILD=build/$(1) PICTURE_STAGE=2_place \
	  PICTURE_FILE=build/$(1)/reports/2_place.png openroad -exit -no_splash -no_init flow/lib/picture.tcl \
	  > build/$(1)/logs/picture.log 2>&1
endef
$(foreach level,$(LEVELS),$(eval $(call trial_checks,$(level))))

# named targets
TRIAL_STAGES := synth floorplan place clock route views
.PHONY: $(foreach level,$(LEVELS),$(foreach stage,$(TRIAL_STAGES),trial-$(stage)-$(level))) trial-abstract-prd_ant trial-workspace
trial-workspace: $(TRIAL)/workspace.txt
$(foreach level,$(LEVELS),$(eval trial-synth-$(level): $(TRIAL_BUILD)/$(level)/synth.v))
$(foreach level,$(LEVELS),$(eval trial-floorplan-$(level): $(TRIAL_BUILD)/$(level)/1_floorplan.odb))
$(foreach level,$(LEVELS),$(eval trial-place-$(level): $(TRIAL_BUILD)/$(level)/2_place.odb))
$(foreach level,$(LEVELS),$(eval trial-clock-$(level): $(TRIAL_BUILD)/$(level)/3_clock.odb))
$(foreach level,$(LEVELS),$(eval trial-route-$(level): $(TRIAL_BUILD)/$(level)/4_global_route.odb))
$(foreach level,$(LEVELS),$(eval trial-views-$(level): $(TRIAL_BUILD)/$(level)/3_clock.v $(TRIAL_BUILD)/$(level)/3_clock_typ.spef))
trial-abstract-prd_ant: $(TRIAL_ANT_ABSTRACT)

# A level's own report of a trial stage, where flow/trial150 has one
# (LEVEL_report.tcl), as trial-report-LEVEL-STAGE.
define trial_report
.PHONY: trial-report-$(1)-$(2)
trial-report-$(1)-$(2): $(TRIAL_BUILD)/$(1)/$(2).odb
	cd $(TRIAL) && FLOW_LEVEL=$(1) TRIAL_STAGE=$(2) $$(LAYOUT) -log build/$(1)/logs/report_$(2).log \
	  flow/trial150/$(1)_report.tcl > /dev/null || (tail -30 build/$(1)/logs/report_$(2).log; false)
endef
$(foreach level,$(LEVELS),$(foreach stage,2_place 3_clock 4_global_route,$(eval $(call trial_report,$(level),$(stage)))))

# Time that the top takes of each partition port, from flat timing of a
# routed release build (BOUNDARY_RELEASE, a build folder with both levels).
BOUNDARY_RELEASE ?= build
.PHONY: trial-boundary-prd_ant
trial-boundary-prd_ant: $(TRIAL)/workspace.txt
	@mkdir -p $(TRIAL_BUILD)/prd_top/logs
	cd $(TRIAL) && BOUNDARY_TOP=$(abspath $(BOUNDARY_RELEASE))/prd_top BOUNDARY_PARTITION=$(abspath $(BOUNDARY_RELEASE))/prd_ant \
	  $(LAYOUT) -log build/prd_top/logs/boundary.log flow/trial150/prd_ant_boundary.tcl > /dev/null || \
	  (tail -30 build/prd_top/logs/boundary.log; false)
