# Mutants against the RTL, with eqcheck
# Each mutant is a build copy of one module from tests/formal/mutant_copy.sh.
# Both sides are mapped to the kit's cells by Yosys, since eqcheck reads gate
# netlists, and are compared after a reset held for two clocks and released
# at a clock edge. A mutant listed as equal must come out EQUIVALENT, and the
# planted ones NOT-EQUIVALENT. The conditional claims on 104 and 17 of the
# partition input (outputs compared only out of reset) are beyond the
# checker's modes and stay with the model checker in tests/formal.
MUTANT_EQ_DIR := build/formal/equivalence
MUTANT_EQ_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MUTANT_EQ_SOURCES := rtl/prd_pkg.sv rtl/kit/ihp/prd_clkgate.sv rtl/kit/ihp/prd_revision_bit.sv

# name, module, expected exit (0 equivalent, 1 not equivalent)
MUTANT_EQ_JOBS := s0_105:prd_ant_input:0 s0_107:prd_ant_input:0 s1_99:prd_ant_input:0 \
  observable:prd_ant_input:1 \
  regs_start_frame_bit1:prd_regs:0 regs_occurrence_bursts_bit3:prd_regs:0 \
  regs_start_frame_bit2_planted:prd_regs:1

mutant_eq_map = yosys -q -p "read_liberty -lib $(MUTANT_EQ_LIBERTY); read_slang --ignore-assertions --top $(2) $(1); \
  synth -flatten -top $(2); dfflibmap -liberty $(MUTANT_EQ_LIBERTY); abc -liberty $(MUTANT_EQ_LIBERTY); opt_clean -purge; \
  write_verilog -noattr $(3)"

$(MUTANT_EQ_DIR)/in/%.v: rtl/%.sv $(MUTANT_EQ_SOURCES)
	@mkdir -p $(@D)
	$(call mutant_eq_map,$(MUTANT_EQ_SOURCES) $<,$*,$@)

define mutant_equivalence
.PHONY: mutant-equivalence-$(1)
mutant-equivalence-$(1): $(MUTANT_EQ_DIR)/in/$(2).v
	tests/formal/mutant_copy.sh $(1) build/formal/$(1) $(2)
	$(call mutant_eq_map,$(MUTANT_EQ_SOURCES) build/formal/$(1)/$(2)_mutant.sv,$(2)_mutant,$(MUTANT_EQ_DIR)/in/$(1).v)
	printf '%s\n' "input_paths: [in/$(2).v, in/$(1).v]" "verilog_design1_top: $(2)" \
	  "verilog_design2_top: $(2)_mutant" "liberty_files: [$(MUTANT_EQ_LIBERTY)]" "mode: reset" "clock: clk" \
	  "reset: {rst_n: 0}" "reset_cycles: 2" "constants: {scan_en: 0}" "clears: at_edge" "control_rule: off" \
	  "budget_wall_s: 300" "report_json: $(1).json" > $(MUTANT_EQ_DIR)/$(1).yaml
	cd $$$$(realpath $(MUTANT_EQ_DIR)) && eqcheck --config $(1).yaml > $(1).log 2>&1; \
	  status=$$$$?; grep -m1 'Verdict' $(1).log; \
	  test $$$$status -eq $(3) || { echo "eqcheck: $(1) gave exit $$$$status, expected $(3)"; exit 1; }
endef
$(foreach job,$(MUTANT_EQ_JOBS),$(eval $(call mutant_equivalence,$(word 1,$(subst :, ,$(job))),$(word 2,$(subst :, ,$(job))),$(word 3,$(subst :, ,$(job))))))

.PHONY: mutant-equivalence
mutant-equivalence: $(foreach job,$(MUTANT_EQ_JOBS),mutant-equivalence-$(word 1,$(subst :, ,$(job))))
