# Global route of a trial level, for congestion and timing on route estimates

source flow/lib/common.tcl

open_stage 3_clock 1

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/reports/4_global_route_congestion.rpt
estimate_parasitics -global_routing

save_stage 4_global_route
report_stage 4_global_route
report_clock_skew >> $build_dir/reports/4_global_route.rpt
