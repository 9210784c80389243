# Mutants of the partition input against the RTL, with eqcheck
# Each mutant comes from tests/formal/mutant_copy.sh. Both sides are mapped
# to the kit's cells by Yosys, since eqcheck reads gate netlists, and are
# compared after a reset held for two clocks with the reset released as a
# synchronous one. 105, 107 and 99 must come out EQUIVALENT; the observable
# mutation must come out NOT-EQUIVALENT. The conditional claims on 104 and 17
# (outputs compared only while the core is out of reset) are beyond the
# checker's modes and stay with the model checker in tests/formal.
MUTANT_EQ_DIR := build/formal/equivalence
MUTANT_EQ_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
MUTANT_EQ_EQUAL := s0_105 s0_107 s1_99
MUTANT_EQ_SOURCES := rtl/prd_pkg.sv rtl/kit/ihp/prd_clkgate.sv

mutant_eq_map = yosys -q -p "read_liberty -lib $(MUTANT_EQ_LIBERTY); read_slang --ignore-assertions --top $(2) $(1); \
  synth -flatten -top $(2); dfflibmap -liberty $(MUTANT_EQ_LIBERTY); abc -liberty $(MUTANT_EQ_LIBERTY); opt_clean -purge; \
  write_verilog -noattr $(3)"

$(MUTANT_EQ_DIR)/in/golden.v: rtl/prd_ant_input.sv $(MUTANT_EQ_SOURCES)
	@mkdir -p $(@D)
	$(call mutant_eq_map,$(MUTANT_EQ_SOURCES) rtl/prd_ant_input.sv,prd_ant_input,$@)

# expected verdict: 0 equivalent, 1 not equivalent
define mutant_equivalence
.PHONY: mutant-equivalence-$(1)
mutant-equivalence-$(1): $(MUTANT_EQ_DIR)/in/golden.v
	tests/formal/mutant_copy.sh $(1) build/formal/$(1)
	$(call mutant_eq_map,$(MUTANT_EQ_SOURCES) build/formal/$(1)/prd_ant_input_mutant.sv,prd_ant_input_mutant,$(MUTANT_EQ_DIR)/in/$(1).v)
	printf '%s\n' "input_paths: [in/golden.v, in/$(1).v]" "verilog_design1_top: prd_ant_input" \
	  "verilog_design2_top: prd_ant_input_mutant" "liberty_files: [$(MUTANT_EQ_LIBERTY)]" "mode: reset" "clock: clk" \
	  "reset: {rst_n: 0}" "reset_cycles: 2" "constants: {scan_en: 0}" "clears: at_edge" "control_rule: off" \
	  "budget_wall_s: 300" "report_json: $(1).json" > $(MUTANT_EQ_DIR)/$(1).yaml
	cd $$$$(realpath $(MUTANT_EQ_DIR)) && eqcheck --config $(1).yaml > $(1).log 2>&1; \
	  status=$$$$?; grep -m1 'Verdict' $(1).log; \
	  test $$$$status -eq $(2) || { echo "eqcheck: $(1) gave exit $$$$status, expected $(2)"; exit 1; }
endef
$(foreach mutant,$(MUTANT_EQ_EQUAL),$(eval $(call mutant_equivalence,$(mutant),0)))
$(eval $(call mutant_equivalence,observable,1))

.PHONY: mutant-equivalence
mutant-equivalence: $(addprefix mutant-equivalence-,$(MUTANT_EQ_EQUAL)) mutant-equivalence-observable
