# Core resets against the link's pace check at one lane

PACE_SIMULATORS ?= sim

# the simulator by default, Verilator (about five minutes a build) on request
.PHONY: link-reset-lanes1
link-reset-lanes1: $(UNIT_BUILD)/lanes1/prd_pkg.sv
	PACE_PACKAGE=$< PACE_SIMULATORS="$(PACE_SIMULATORS)" tests/link/reset_pace.sh
