# Murphi models of the bank protocol

MURPHI_DIR := model/murphi
MURPHI_BUILD := build/murphi
MURPHI_THREADS ?= 2
MURPHI_LIMIT := 300
RUMUR ?= rumur
MURPHI_CC ?= gcc

# The cycle model runs at the package's lane count and hold.
MURPHI_PACKAGE := rtl/prd_pkg.sv
MURPHI_LANES := $(shell sed -n 's/^ *localparam int LANES *= *\([0-9][0-9]*\);.*/\1/p' $(MURPHI_PACKAGE))
MURPHI_HOLD := $(shell sed -n 's/^ *localparam int HOLD_CYCLES *= *\([0-9][0-9]*\);.*/\1/p' $(MURPHI_PACKAGE))

# run model $(1) from the build folder, or expect error $(3) when $(2) is set
define murphi_check
	$(RUMUR) --threads $(MURPHI_THREADS) --deadlock-detection stuck --pack-state off \
	  --quiet --output $(MURPHI_BUILD)/$(1).c $(MURPHI_BUILD)/$(1).m
	$(MURPHI_CC) -std=c11 -O2 -mcx16 -o $(MURPHI_BUILD)/$(1) $(MURPHI_BUILD)/$(1).c -lpthread
	@status=0; \
	timeout $(MURPHI_LIMIT) $(MURPHI_BUILD)/$(1) > $(MURPHI_BUILD)/$(1).log 2>&1 || status=$$?; \
	summary=$$(grep -E '^[[:space:]]*[0-9]+ states,' $(MURPHI_BUILD)/$(1).log | sed 's/^[[:space:]]*//'); \
	echo "$(1): exit $$status, $$summary"; \
	if [ $$status -eq 124 ]; then echo "$(1): no result within $(MURPHI_LIMIT) s"; exit 1; fi; \
	if [ -z "$(2)" ]; then \
	  if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MURPHI_BUILD)/$(1).log; then \
	    grep -A 3 'error trace for' $(MURPHI_BUILD)/$(1).log; exit 1; \
	  fi; \
	else \
	  if [ $$status -ne 1 ] || ! grep -q '$(3)' $(MURPHI_BUILD)/$(1).log; then \
	    echo "$(1): expected the error '$(3)'"; exit 1; \
	  fi; \
	fi
endef

.PHONY: model model-tools
model: model-tools
	mkdir -p $(MURPHI_BUILD)

	cp $(MURPHI_DIR)/job_handoff.m $(MURPHI_BUILD)/job_handoff.m
	$(call murphi_check,job_handoff)

	@if [ -z "$(MURPHI_LANES)" ] || [ -z "$(MURPHI_HOLD)" ]; then \
	  echo "no plain LANES or HOLD_CYCLES in $(MURPHI_PACKAGE)"; exit 1; fi
	sed -e 's/^  LANES: [0-9]*;/  LANES: $(MURPHI_LANES);/' \
	    -e 's/^  HOLD_CYCLES: [0-9]*;/  HOLD_CYCLES: $(MURPHI_HOLD);/' \
	    $(MURPHI_DIR)/bank_wheel.m > $(MURPHI_BUILD)/bank_wheel.m
	grep -q '^  LANES: $(MURPHI_LANES);' $(MURPHI_BUILD)/bank_wheel.m
	grep -q '^  HOLD_CYCLES: $(MURPHI_HOLD);' $(MURPHI_BUILD)/bank_wheel.m
	$(call murphi_check,bank_wheel)

# without the hold, or one cycle short of it, the checks must fail
	sed 's/^  HOLD: true;/  HOLD: false;/' $(MURPHI_DIR)/job_handoff.m > $(MURPHI_BUILD)/job_handoff_no_hold.m
	$(call murphi_check,job_handoff_no_hold,fail,flush writes a tone sum that differencing still owns)
	sed 's/^  HOLD_CYCLES: 128;/  HOLD_CYCLES: 127;/' $(MURPHI_DIR)/bank_wheel.m > $(MURPHI_BUILD)/bank_wheel_short_hold.m
	$(call murphi_check,bank_wheel_short_hold,fail,flush writes before differencing has issued its last read)

model-tools:
	@command -v $(RUMUR) > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	@command -v $(MURPHI_CC) > /dev/null || { echo "$(MURPHI_CC) not found"; exit 1; }
	@command -v timeout > /dev/null || { echo "timeout not found"; exit 1; }
