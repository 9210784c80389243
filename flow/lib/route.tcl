# Global and detailed routing, shared by both levels

source flow/lib/common.tcl

open_stage 3_clock 1

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/reports/4_route_congestion.rpt
estimate_parasitics -global_routing
report_stage 4_global_route

# Hold is repaired again on the routes' wires, and the antenna diodes keep
# a 30% margin on the ratio, all before the detailed route.
global_route -start_incremental
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
foreach master $protected_blocks {
  protect_block_pins $master $antenna_diode
}
global_connect
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_antennas $antenna_diode -ratio_margin 30
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental
report_stage 4_route_repaired

# Fill before the detailed route, so that the router sees it. Plain fill
# only, since IHP's decap cells break rule M1.b.
filler_placement $fill_cells
global_connect

detailed_route -output_drc $build_dir/reports/4_route_drc.rpt
check_antennas -report_file $build_dir/reports/4_route_antenna.rpt

save_stage 4_route
