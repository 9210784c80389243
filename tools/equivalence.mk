# Equivalence of each level's last netlist against the RTL (eqcheck)

EQ_STAGE ?= 5_final
EQ_THREADS ?= 4
EQ_WALL_SECONDS ?= 900
EQ_DIR ?= build/eq
EQ_FAULT ?=

EQ_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
comma := ,
space := $(subst ,, )
EQ_LIBERTY_LIST := $(subst $(space),$(comma)$(space),$(foreach file,$(EQ_LIBERTY),'$(file)'))

# claim by level
EQ_BOXES_prd_ant :=
EQ_CLOCKS_prd_ant := 'clk'
EQ_CONSTANTS_prd_ant := scan_en: 0
EQ_RULES_prd_ant :=

# The partitions stay black boxes and are proved at their own level. With two
# clocks the control rule is off, so glitches and crossings go unchecked here.
EQ_BOXES_prd_top := --blackbox prd_ant
EQ_CLOCKS_prd_top := 'clk', 'pclk'
EQ_CONSTANTS_prd_top := scan_en: 0, test_mode: 0
EQ_RULES_prd_top := control_rule: off

# The routed netlist where the level has one, else the placed database's.
eq_stage = $(if $(filter 5_final,$(EQ_STAGE)),$(if $(wildcard build/$(1)/5_final.v),5_final,2_place),$(EQ_STAGE))
eq_netlist = $(or $(wildcard build/$(1)/$(call eq_stage,$(1)).v),$(EQ_DIR)/$(1)/$(call eq_stage,$(1)).v)

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real folder with its inputs in in/. The scan
# outputs come off both sides because the chains exist only in the layout.
define equivalence_level
.PHONY: equivalence-$(1)
equivalence-$(1):
	@rm -rf $(EQ_DIR)/$(1)
	@mkdir -p $(EQ_DIR)/$(1)/in
	@echo "equivalence-$(1): $$(call eq_netlist,$(1)) against the RTL"

	gatesyn ref --top $(1) $(EQ_BOXES_$(1)) $(addprefix --lib ,$(EQ_LIBERTY)) --remove-port scan_out \
	  --findings $(EQ_DIR)/$(1)/in/ref.findings -o $(EQ_DIR)/$(1)/in/ref.v $(RTL_FILES_$(1)) > $(EQ_DIR)/$(1)/ref.log 2>&1 || \
	  (tail -20 $(EQ_DIR)/$(1)/ref.log; false)

	$$(if $$(wildcard build/$(1)/$$(call eq_stage,$(1)).v),, \
	  EQ_DATABASE=build/$(1)/$$(call eq_stage,$(1)).odb EQ_NETLIST=$$(call eq_netlist,$(1)) \
	  laypnr -exit -no_splash tools/eq/write_netlist.tcl > $(EQ_DIR)/$(1)/netlist.log 2>&1 || \
	  (tail -20 $(EQ_DIR)/$(1)/netlist.log; false))
	$(PYTHON) scripts/netlist_edit.py --top $(1) --remove-port scan_out $$(if $$(EQ_FAULT),--swap $$(EQ_FAULT)) \
	  $$(call eq_netlist,$(1)) $(EQ_DIR)/$(1)/in/net.v
	cp -r build/$(1)/stages $(EQ_DIR)/$(1)/in/stages

	@printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: [$(EQ_LIBERTY_LIST)]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "no_guess: true" \
	  "clock: [$(EQ_CLOCKS_$(1))]" \
	  "constants: {$(EQ_CONSTANTS_$(1))}" \
	  $(if $(EQ_RULES_$(1)),"$(EQ_RULES_$(1))") \
	  "hints: ['in/stages']" \
	  "threads: $(EQ_THREADS)" \
	  "budget_wall_s: $(EQ_WALL_SECONDS)" \
	  "report_json: report.json" \
	  "log_file: detail.log" \
	  > $(EQ_DIR)/$(1)/job.yaml

	@cd "$$$$(realpath $(EQ_DIR)/$(1))" && \
	  { eqcheck --config job.yaml > eqcheck.log 2>&1; echo $$$$? > exit_code; } ; \
	  grep -h 'Found difference\|suspect\|Verdict' eqcheck.log | cut -d' ' -f5- ; \
	  grep -q Verdict eqcheck.log || tail -20 eqcheck.log ; \
	  test "$$$$(cat exit_code)" = 0
endef

$(foreach level,$(LEVELS),$(eval $(call equivalence_level,$(level))))

.PHONY: equivalence equivalence-selftest
equivalence: $(foreach level,$(LEVELS),equivalence-$(level))

# One NAND turned into a NOR at each level must end as not equivalent
# (exit 1). A pass, no answer or a crash fails the self-test.
EQ_SELFTEST_FAULT := sg13g2_nand2_1 sg13g2_nor2_1 1000

equivalence-selftest:
	@for level in $(LEVELS); do \
	  if $(MAKE) --no-print-directory equivalence-$$level EQ_DIR=build/eq/selftest EQ_FAULT="$(EQ_SELFTEST_FAULT)"; then \
	    echo "equivalence-selftest: $$level passed with a changed gate"; exit 1; \
	  fi; \
	  test "$$(cat build/eq/selftest/$$level/exit_code)" = 1 || \
	    { echo "equivalence-selftest: $$level ended without a verdict of not equivalent"; exit 1; }; \
	done
	@echo "equivalence-selftest: the changed gate was found at every level"
