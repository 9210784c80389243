# Top's trial: partition views from another build, flat timing and path classes

# The top can be laid out before the trial partition has its own views. Its
# abstract and chain lengths are then copied from another build's prd_ant
# folder (PARTITION_VIEWS, release 1.4's or the partition trial's), with its
# placed databases where it has them for flat timing.
TRIAL_PARTITION_FILES := $(TRIAL_ANT_ABSTRACT) $(TRIAL_BUILD)/prd_ant/scan_chains.txt \
  $(TRIAL_BUILD)/prd_ant/3_clock.odb $(TRIAL_BUILD)/prd_ant/4_global_route.odb
PARTITION_VIEWS ?=

.PHONY: trial-partition-views
trial-partition-views: $(TRIAL)/workspace.txt
	test -n "$(PARTITION_VIEWS)"
	@mkdir -p $(TRIAL_BUILD)/prd_ant/abstract
	cp $(PARTITION_VIEWS)/abstract/prd_ant.lef $(PARTITION_VIEWS)/abstract/prd_ant_*.lib $(TRIAL_BUILD)/prd_ant/abstract/
	cp $(PARTITION_VIEWS)/scan_chains.txt $(TRIAL_BUILD)/prd_ant/scan_chains.txt
	for stage in 3_clock 4_global_route; do \
	  if test -e $(PARTITION_VIEWS)/$$stage.odb; then cp $(PARTITION_VIEWS)/$$stage.odb $(TRIAL_BUILD)/prd_ant/; \
	  else rm -f $(TRIAL_BUILD)/prd_ant/$$stage.odb; fi; \
	done
	echo "$(PARTITION_VIEWS)" > $(TRIAL_BUILD)/prd_ant/views_from.txt

# trial-alone-TARGET makes TARGET with the copies held as they are.
trial-alone-%:
	$(MAKE) $(foreach file,$(TRIAL_PARTITION_FILES),-o $(file)) $*

# Classes of the top's failing endpoints at a stage, from its own report.
trial-classes-prd_top-%: trial-report-prd_top-%
	$(PYTHON) flow/trial150/prd_top_paths.py --endpoints $(TRIAL_BUILD)/prd_top/reports/$*_endpoints.txt --below 0 \
	  | tee $(TRIAL_BUILD)/prd_top/reports/$*_classes.txt

# Netlist and estimated SPEFs of a level's stage, as trial-spef-LEVEL-STAGE.
define trial_spef
.PHONY: trial-spef-$(1)-$(2)
trial-spef-$(1)-$(2): $(TRIAL_BUILD)/$(1)/$(2).odb
	cd $(TRIAL) && FLOW_LEVEL=$(1) TRIAL_STAGE=$(2) $$(LAYOUT) -log build/$(1)/logs/spef_$(2).log \
	  flow/trial150/prd_top_spef.tcl > /dev/null || (tail -30 build/$(1)/logs/spef_$(2).log; false)
endef
$(foreach level,$(LEVELS),$(foreach stage,3_clock 4_global_route,$(eval $(call trial_spef,$(level),$(stage)))))

# Flat timing of the trial top with four trial partitions, each mode at the
# slow and fast corners, on the netlists and SPEFs of FLAT_STAGE at both
# levels. Neither level is routed, so the figures rest on the router's
# estimates.
FLAT_STAGE ?= 4_global_route
TRIAL_FLAT ?= $(TRIAL_BUILD)/flat

# The top's netlist and SPEFs can come from elsewhere, such as sign-off's
# extraction of the routed trial top (FLAT_TOP_SPEF_slow, FLAT_TOP_SPEF_fast,
# paths from the workspace).
FLAT_TOP_NETLIST ?= build/prd_top/$(FLAT_STAGE).v
FLAT_TOP_SPEF_slow ?= build/prd_top/$(FLAT_STAGE)_slow.spef
FLAT_TOP_SPEF_fast ?= build/prd_top/$(FLAT_STAGE)_fast.spef

.PHONY: trial-flat
trial-flat:
	@mkdir -p $(TRIAL_FLAT)
	for mode in func shift; do \
	  for corner in slow fast; do \
	    (cd $(TRIAL) && FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	      FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$$(test $$corner = slow && echo $(FLAT_TOP_SPEF_slow) || echo $(FLAT_TOP_SPEF_fast)) \
	      FLAT_PARTITION_NETLIST=build/prd_ant/$(FLAT_STAGE).v \
	      FLAT_PARTITION_SPEF=build/prd_ant/$(FLAT_STAGE)_$$corner.spef \
	      FLAT_ENDPOINTS=$(abspath $(TRIAL_FLAT))/$${mode}_$${corner}_endpoints.txt \
	      $(OWN_LAYOUT) -log $(abspath $(TRIAL_FLAT))/$${mode}_$$corner.log flow/trial150/prd_top_flat.tcl > /dev/null) || exit 1; \
	    grep -q "^flat: done" $(TRIAL_FLAT)/$${mode}_$$corner.log || exit 1; \
	  done; \
	done
	grep -h "^flat: \(setup\|hold\)" $(TRIAL_FLAT)/*.log
	for mode in func shift; do \
	  $(PYTHON) flow/trial150/prd_top_paths.py --flat --below 0 --endpoints $(TRIAL_FLAT)/$${mode}_slow_endpoints.txt \
	    > $(TRIAL_FLAT)/$${mode}_classes.txt || exit 1; \
	done
	cat $(TRIAL_FLAT)/func_classes.txt

# Detailed route and the final stage of the top, with the release scripts,
# so that sign-off's timing can read a routed trial top. The partition stays
# at its abstract.
$(eval $(call trial_stage,prd_top,4_route,flow/lib/route.tcl,$(TRIAL_BUILD)/prd_top/3_clock.odb))
$(eval $(call trial_stage,prd_top,5_final,flow/lib/final.tcl,$(TRIAL_BUILD)/prd_top/4_route.odb))

.PHONY: trial-final-prd_top
trial-final-prd_top: $(TRIAL_BUILD)/prd_top/5_final.odb

# Power at 150 MHz
# The release power flow runs in a folder of its own, whose build/prd_ant and
# build/prd_top hold the trial netlists and typical SPEFs after the clock tree
# under the release names, and whose constraints are the grade's. Its own
# recipes run the workload at 8.0 ns, so the two benches are run here at
# 6.666 ns, and make then takes their activity as it stands. Held that way,
# make would also keep an older scoped activity and timer result, so those
# are removed first.
TRIAL_POWER := $(TRIAL_BUILD)/power150
TRIAL_POWER_SOURCES := Makefile flow tools scripts rtl designs model tb tests signoff design.json runs doc
TRIAL_POWER_RUN = +test=workload +period_ns=6.666
TRIAL_POWER_THREADS ?= 3

.PHONY: trial-power
trial-power: $(TRIAL_BUILD)/prd_ant/3_clock.v $(TRIAL_BUILD)/prd_ant/3_clock_typ.spef \
  $(TRIAL_BUILD)/prd_top/3_clock.v $(TRIAL_BUILD)/prd_top/3_clock_typ.spef
	@mkdir -p $(TRIAL_POWER)/constraints $(TRIAL_POWER)/build/prd_ant $(TRIAL_POWER)/build/prd_top
	for name in $(TRIAL_POWER_SOURCES); do ln -sfn $(CURDIR)/$$name $(TRIAL_POWER)/$$name; done
	for level in prd_ant prd_top; do \
	  ln -sfn $(CURDIR)/constraints/$${level}_150.sdc $(TRIAL_POWER)/constraints/$$level.sdc; \
	  ln -sfn $(abspath $(TRIAL_BUILD))/$$level/3_clock.v $(TRIAL_POWER)/build/$$level/5_final.v; \
	  ln -sfn $(abspath $(TRIAL_BUILD))/$$level/3_clock_typ.spef $(TRIAL_POWER)/build/$$level/5_final_typ.spef; \
	done
	ln -sfn $(abspath $(TRIAL_BUILD))/prd_ant/abstract $(TRIAL_POWER)/build/prd_ant/abstract
	$(MAKE) -C $(TRIAL_POWER) -j 2 POWER_THREADS=$(TRIAL_POWER_THREADS) \
	  build/power/prd_ant/Vprd_power_dump build/power/prd_top/Vprd_power_dump
	for level in prd_ant prd_top; do \
	  (cd $(TRIAL_POWER) && build/power/$$level/Vprd_power_dump $(TRIAL_POWER_RUN) \
	    +dump=build/power/$$level/activity.saif > build/power/$$level/run.log 2>&1) & \
	done; wait
	for level in prd_ant prd_top; do \
	  grep -q '^BENCH PASS' $(TRIAL_POWER)/build/power/$$level/run.log || { tail -20 $(TRIAL_POWER)/build/power/$$level/run.log; exit 1; }; \
	done
	rm -rf $(foreach level,prd_ant prd_top,$(TRIAL_POWER)/build/power/$(level)/scoped.saif $(TRIAL_POWER)/build/power/$(level)/sta)
	$(MAKE) -C $(TRIAL_POWER) $(foreach level,prd_ant prd_top,-o build/power/$(level)/activity.saif \
	  -o build/power/$(level)/Vprd_power_dump build/power/$(level)/sta/instances.json)
	for level in prd_ant prd_top; do \
	  echo "$$level: $$(grep '^Total' $(TRIAL_POWER)/build/power/$$level/sta/groups.txt)"; \
	done
