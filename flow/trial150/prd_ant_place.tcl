# Antenna partition placement of the 150 MHz trial, with the timing that repair starts from

source flow/lib/common.tcl
source flow/lib/scan.tcl
source flow/trial150/prd_ant_trial.tcl

open_stage 1_floorplan

global_placement -density $place_density -timing_driven

# scan chains
source flow/prd_ant/scan.tcl
global_placement -incremental -density $place_density

# The endpoints that placement leaves to repair show which path classes the
# netlist misses, before sizing hides them.
estimate_parasitics -placement
write_endpoints $build_dir/reports/2_place_unrepaired_failing.tsv max
report_banks $build_dir/reports/2_place_unrepaired_banks.rpt
report_design_area

# repair and legalization
buffer_ports
repair_design
repair_timing -setup -skip_pin_swap
remove_dead_logic
detailed_placement
improve_placement
check_placement

save_stage 2_place
report_stage 2_place
