# sky130 reference netlist and the trace comparison with the IHP netlists

SKY130_BUILD := build/sky130
TRACE_BUILD := build/trace
PORT_THREADS ?= 3

SKY130_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
SKY130_SRAM := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
IHP_CELLS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
IHP_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# sky130 reference
# The top's own file list with the sky130 kit wrappers, synthesized flat.
SKY130_RTL := $(subst rtl/kit/ihp/,rtl/kit/sky130/,$(shell $(PYTHON) -c \
  'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

.PHONY: sky130-ref trace
sky130-ref: $(SKY130_BUILD)/prd_top.v

# The reference has no scan chains, so it is timed in functional mode.
$(SKY130_BUILD)/prd_top.v: $(SKY130_RTL) constraints/prd_top.sdc tools/synth_sky130.tcl
	@mkdir -p $(SKY130_BUILD)/logs
	SIGNOFF_MODE=func tools/synth_sky130.tcl top=prd_top out=$(SKY130_BUILD) sdc=constraints/prd_top.sdc \
	  threads=$(PORT_THREADS) reset=rst_n reset=presetn -- $(SKY130_RTL) \
	  > $(SKY130_BUILD)/logs/synth.log 2>&1 || (tail -30 $(SKY130_BUILD)/logs/synth.log; false)

# IHP sign-off netlists
# The final stage writes each level's netlist beside its database. Give
# IHP_NETLISTS the two synth.v files to compare before a level has routed.
IHP_NETLISTS ?= build/prd_top/5_final.v build/prd_ant/5_final.v
build/prd_top/5_final.v: build/prd_top/5_final.odb ;
build/prd_ant/5_final.v: build/prd_ant/5_final.odb ;

# file lists of the netlist runs
BENCH_SOURCES := $(filter tb/%.sv,$(file <tb/prd_tb.f))

# The sky130 SRAM model has no timescale and drives read data 3 time units
# after the falling edge, so the runs keep 1 ns units and the 8 ns period to
# land it before the next rising edge.
define trace_files_sky130
+define+FUNCTIONAL
+define+UNIT_DELAY=
+nospecify
rtl/prd_pkg.sv
$(SKY130_BUILD)/prd_top.v
-v $(SKY130_CELLS)/verilog/primitives.v
-v $(SKY130_CELLS)/verilog/sky130_fd_sc_hd.v
-v $(SKY130_SRAM)/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
-v $(SKY130_SRAM)/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
$(BENCH_SOURCES)
endef

define trace_files_ihp
+define+FUNCTIONAL
+nospecify
rtl/prd_pkg.sv
$(IHP_NETLISTS)
-v $(IHP_CELLS)/verilog/sg13g2_stdcell.v
-v $(IHP_CELLS)/verilog/sg13g2_udp.v
-v $(IHP_SRAM)/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
-v $(IHP_SRAM)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
-v $(IHP_SRAM)/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
-v $(IHP_SRAM)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$(BENCH_SOURCES)
endef

$(TRACE_BUILD):
	mkdir -p $@

$(TRACE_BUILD)/%.f: FORCE | $(TRACE_BUILD)
	$(file >$@,$(trace_files_$*))

.PRECIOUS: $(TRACE_BUILD)/%.f

# trace runs
# A failed run still leaves its log, so that the comparison can name the
# first word that differs.
$(TRACE_BUILD)/sky130.log: $(SKY130_BUILD)/prd_top.v
$(TRACE_BUILD)/ihp.log: $(IHP_NETLISTS)

$(TRACE_BUILD)/%.log: $(TRACE_BUILD)/%.f $(BENCH_SOURCES)
	$$($(MAKE) -s --no-print-directory -f tools/sim.mk sim-command-SIM_RUN BENCH_FILES=$<) \
	  +test=trace +period_ns=8 > $@ 2>&1 || echo "simulator exit status $$?" >> $@

# comparison
trace: $(TRACE_BUILD)/sky130.log $(TRACE_BUILD)/ihp.log
	$(PYTHON) scripts/trace_compare.py $^ | tee $(TRACE_BUILD)/compare.txt; test $${PIPESTATUS[0]} -eq 0
	$(PYTHON) scripts/trace_compare.py --selftest $(TRACE_BUILD)/sky130.log > $(TRACE_BUILD)/selftest.log || \
	  (cat $(TRACE_BUILD)/selftest.log; false)
