# mutant proofs of the partition input
# Each runs the partition input against a build copy with one mutation. Only
# PASS passes. A fail, an error or an undecided proof stops make.
MUTANT_PROOFS := s0_104 s0_105 s0_107 s1_99 s3_17

define mutant_proof
.PHONY: mutant-proof-$(1)
mutant-proof-$(1):
	tests/formal/mutant_copy.sh $(1) build/formal/$(1)
	cd tests/formal && sby -f -d ../../build/formal/run_$(1) prd_ant_input_mutants.sby $(1) > ../../build/formal/$(1).log
	tail -n 1 build/formal/$(1).log
endef
$(foreach proof,$(MUTANT_PROOFS),$(eval $(call mutant_proof,$(proof))))

.PHONY: mutant-proofs
mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_PROOFS))

# The same proof on a mutation that shows at the outputs must end in a counterexample.
.PHONY: mutant-proof-selftest
mutant-proof-selftest:
	tests/formal/mutant_copy.sh observable build/formal/observable
	for mode in observable observable_released; do \
	  (cd tests/formal && sby -f -d ../../build/formal/run_$$mode prd_ant_input_mutants.sby $$mode > ../../build/formal/$$mode.log); \
	  test $$? -eq 2 && grep -q 'DONE (FAIL, rc=2)' build/formal/$$mode.log || exit 1; \
	  grep 'failed assertion' build/formal/$$mode.log; \
	done

# Formal checks of survivors of the mutant draws, outside CI

FORMAL_BUILD := build/formal

.PHONY: formal formal-fetch formal-fetch-bmc
formal: formal-fetch

# The combiner's batch fetch meets only its own readout's fetch: an
# unbounded proof (prove), and a search of the first 400 cycles (bmc).
formal-fetch:
	mkdir -p $(FORMAL_BUILD)
	cd tests/formal && sby -f -d $(abspath $(FORMAL_BUILD))/fetch prd_fetch.sby prove

formal-fetch-bmc:
	mkdir -p $(FORMAL_BUILD)
	cd tests/formal && sby -f -d $(abspath $(FORMAL_BUILD))/fetch_bmc prd_fetch.sby bmc
