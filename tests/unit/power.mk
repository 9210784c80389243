# Unit tests of the power logic and their planted faults

.PHONY: unit-power unit-power-faults
unit-power:
	tests/unit/power_test.sh run ant
	tests/unit/power_test.sh run combine

unit-power-faults:
	tests/unit/power_test.sh faults

# the testbench's runs with the bound power checks, which the sign-off command does not take
.PHONY: unit-power-bench
unit-power-bench:
	tests/unit/power_test.sh bench
