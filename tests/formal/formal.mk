# Formal checks of survivors of the mutant draws, outside CI

FORMAL_BUILD := build/formal

.PHONY: formal formal-fetch formal-fetch-bmc formal-mutants
formal: formal-fetch formal-mutants

# The combiner's batch fetch meets only its own readout's fetch: an
# unbounded proof (prove), and a search of the first 400 cycles (bmc).
formal-fetch:
	mkdir -p $(FORMAL_BUILD)
	cd tests/formal && sby -f -d $(abspath $(FORMAL_BUILD))/fetch prd_fetch.sby prove

formal-fetch-bmc:
	mkdir -p $(FORMAL_BUILD)
	cd tests/formal && sby -f -d $(abspath $(FORMAL_BUILD))/fetch_bmc prd_fetch.sby bmc

# Register file mutants that change no output or register
formal-mutants:
	tests/formal/mutant_equiv.sh start_frame_bit1 \
	  's/^  assign start_frame = config_timing\[access_slot\]\[15:8\];/  assign start_frame = config_timing[access_slot][15:8] ^ 8'"'"'d2;/' start_frame
	tests/formal/mutant_equiv.sh occurrence_bursts_bit3 \
	  's/^  assign occurrence_bursts = (/  assign occurrence_bursts = ~18'"'"'d8 \& ((/; s/^                             + ((reps == 3'"'"'d7) ? 18'"'"'(GAP_BURSTS) : 18'"'"'d0);/                             + ((reps == 3'"'"'d7) ? 18'"'"'(GAP_BURSTS) : 18'"'"'d0));/' occurrence_bursts
	tests/formal/mutant_equiv.sh start_frame_bit2_planted \
	  's/^  assign start_frame = config_timing\[access_slot\]\[15:8\];/  assign start_frame = config_timing[access_slot][15:8] ^ 8'"'"'d4;/' start_frame differs
