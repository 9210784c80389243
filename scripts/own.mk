# Own sign-off scripts: scan shift, four-state reset and flat timing

include tools/own.mk

PYTHON ?= python3
OWN_JOBS ?= 4
OWN_LEVELS := prd_ant prd_top
OWN_NETLISTS := $(foreach level,$(OWN_LEVELS),build/$(level)/5_final.v)
OWN_SIMULATION = --simulator '$(OWN_SIMULATE)' --netlist-options='$(OWN_NETLIST_OPTIONS)'

.PHONY: own-checks own-selftest scan-shift scan-shift-selftest reset-x reset-x-selftest \
  spef flat-timing flat-timing-selftest

own-checks: scan-shift reset-x flat-timing
own-selftest: scan-shift-selftest reset-x-selftest flat-timing-selftest

# scan shift through every chain of the routed netlists
scan-shift: $(OWN_NETLISTS)
	$(PYTHON) scripts/scan_shift.py $(OWN_SIMULATION)

scan-shift-selftest: $(OWN_NETLISTS)
	$(PYTHON) scripts/scan_shift.py --selftest $(OWN_SIMULATION)

# four-state reset of the RTL and the routed netlists
reset-x: $(OWN_NETLISTS)
	$(PYTHON) scripts/reset_x.py $(OWN_SIMULATION)

reset-x-selftest:
	$(PYTHON) scripts/reset_x.py --selftest $(OWN_SIMULATION)

# parasitics of each final database, one SPEF a corner
# The partition's abstract is written from its SPEFs, so the rule follows the
# database and a stale layout is rebuilt first.
SPEF_CORNERS := slow typ fast
define own_spef
$(foreach corner,$(SPEF_CORNERS),build/$(1)/5_final_$(corner).spef) &: build/$(1)/5_final.odb flow/lib/spef.tcl flow/lib/common.tcl
	@mkdir -p build/own
	FLOW_LEVEL=$(1) $$(EXTRACT) flow/lib/spef.tcl > build/own/spef_$(1).log 2>&1 || \
	  (tail -20 build/own/spef_$(1).log; false)
endef
$(foreach level,$(OWN_LEVELS),$(eval $(call own_spef,$(level))))
OWN_SPEF := $(foreach level,$(OWN_LEVELS),$(foreach corner,$(SPEF_CORNERS),build/$(level)/5_final_$(corner).spef))
spef: $(OWN_SPEF)

# flat timing of the top with its four partitions, both modes at both corners
flat-timing: $(OWN_SPEF)
	$(PYTHON) scripts/flat_timing.py --layout '$(OWN_LAYOUT)' --jobs $(OWN_JOBS)

flat-timing-selftest: $(OWN_SPEF)
	$(PYTHON) scripts/flat_timing.py --selftest --layout '$(OWN_LAYOUT)'
