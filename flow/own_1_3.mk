# Own checks of release 1.3's top, with release 1.2's partition

OWN_BUILD_1_3 := build/own_1_3
OWN_NETLISTS_1_3 := $(CHANGE_BUILD)/5_final.v build/prd_ant/5_final.v
OWN_TOP_1_3 := --top-netlist $(CHANGE_BUILD)/5_final.v

# The change keeps every chain, so release 1.2's stitch report still gives
# the lengths.
OWN_STITCH_1_3 := --stitch-log build/prd_top/logs/2_place.log

# mask bits 0 to 3, in the RTL and on the spare flops of the change's mapping
OWN_REGISTERS_1_3 := $(foreach bit,0 1 2 3,--rtl-register 'antenna_mask[$(bit)]') \
  $(foreach flop,spare_9_flop_0 spare_9_flop_1 spare_2_flop_0 spare_2_flop_1,--netlist-register $(flop).Q)

.PHONY: own-checks-1_3 scan-shift-1_3 reset-x-1_3 flat-timing-1_3 check-floorplan-1_3 spares-1_3

own-checks-1_3: scan-shift-1_3 reset-x-1_3 flat-timing-1_3 check-floorplan-1_3 spares-1_3

# scan shift through every chain
scan-shift-1_3: $(OWN_NETLISTS_1_3)
	$(PYTHON) scripts/scan_shift.py prd_top $(OWN_SIMULATION) $(OWN_TOP_1_3) $(OWN_STITCH_1_3) \
	  --work $(OWN_BUILD_1_3)/scan
	$(PYTHON) scripts/scan_shift.py prd_top --selftest $(OWN_SIMULATION) $(OWN_TOP_1_3) $(OWN_STITCH_1_3) \
	  --work $(OWN_BUILD_1_3)/scan

# four-state reset of the patched RTL and the netlists
reset-x-1_3: $(OWN_NETLISTS_1_3) $(ECO13_DESIGN)
	$(PYTHON) scripts/reset_x.py prd_top $(OWN_SIMULATION) --rtl $(ECO13_SRC)/rtl $(OWN_TOP_1_3) \
	  $(OWN_REGISTERS_1_3) --work $(OWN_BUILD_1_3)/reset
	$(PYTHON) scripts/reset_x.py prd_top --selftest $(OWN_SIMULATION) --rtl $(ECO13_SRC)/rtl $(OWN_TOP_1_3) \
	  $(OWN_REGISTERS_1_3) --work $(OWN_BUILD_1_3)/reset

# flat timing with the four partitions, both modes at both corners
flat-timing-1_3: $(foreach corner,slow fast,$(CHANGE_BUILD)/5_final_$(corner).spef build/prd_ant/5_final_$(corner).spef)
	$(PYTHON) scripts/flat_timing.py --layout '$(OWN_LAYOUT)' --jobs $(OWN_JOBS) --top $(CHANGE_BUILD) \
	  --out $(OWN_BUILD_1_3)/flat
	$(PYTHON) scripts/flat_timing.py --selftest --layout '$(OWN_LAYOUT)' --top $(CHANGE_BUILD) --out $(OWN_BUILD_1_3)/flat

# The change moves no cell, so release 1.2's floorplan and the partition's
# placement stand beside the 1.3 final DEF.
check-floorplan-1_3: $(CHANGE_BUILD)/5_final.def build/prd_top/1_floorplan.def build/prd_ant/2_place.def
	$(PYTHON) scripts/check_floorplan.py --selftest prd_top $(CHANGE_BUILD)/5_final.def --final --revision 0x0103 \
	  --floorplan build/prd_top/1_floorplan.def --partition build/prd_ant/2_place.def

# spare cells that the change uses, against its mapping table
spares-1_3: $(CHANGE_BUILD)/5_final.def flow/prd_top/change.tcl
	$(PYTHON) scripts/spare_report.py prd_top $(CHANGE_BUILD)/5_final.def --used --mapping flow/prd_top/change.tcl
