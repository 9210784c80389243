# Antenna partition timing ECO on the routed database

source flow/lib/common.tcl

open_stage 5_final 1

# parasitics
# Sign-off's own extraction where a sign-off run has left it, else the
# router's wires.
set spef_dir build/signoff/$design/parasitics
if {[file exists $spef_dir/slow_1p08V_125C.spef] && [file exists $spef_dir/fast_1p32V_m40C.spef]} {
  read_spef -corner slow $spef_dir/slow_1p08V_125C.spef
  read_spef -corner fast $spef_dir/fast_1p32V_m40C.spef
} else {
  estimate_parasitics -global_routing
}
report_stage 6_eco_before

# repair
remove_fillers
global_route -start_incremental
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

detailed_route -output_drc $build_dir/reports/6_eco_drc.rpt
filler_placement $fill_cells
global_connect
check_placement

estimate_parasitics -global_routing
save_stage 6_eco
report_stage 6_eco
