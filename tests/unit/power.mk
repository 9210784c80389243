# Unit tests of the power logic and their planted faults

.PHONY: unit-power unit-power-faults
unit-power:
	tests/unit/power_test.sh run ant
	tests/unit/power_test.sh run combine

unit-power-faults:
	tests/unit/power_test.sh faults
