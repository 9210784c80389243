# Final database, netlist and reports, shared by both levels

source flow/lib/common.tcl

open_stage 4_route 1
global_connect
check_placement

# timing ECO on the routed wires
# Sign-off reads the slow corner's wires 12% heavier than the nominal
# extraction here, which cost the top's longest paths up to 0.36 ns. The top
# is therefore repaired once more on its extracted routes, with a margin.
if {[info exists routed_setup_margin] && [info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)/routed_repair.tcl
  global_connect
  check_placement
}

extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules -for_timing
report_stage 5_final
report_clock_skew >> $build_dir/reports/5_final.rpt

write_verilog $build_dir/5_final.v
save_stage 5_final
