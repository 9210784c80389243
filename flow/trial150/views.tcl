# Netlist and typical-corner parasitics after the clock tree, for power

source flow/lib/common.tcl

# Placement estimates stand in for extraction, since the trial is not routed.
open_stage 3_clock 1 typ
estimate_parasitics -placement -spef_file $build_dir/3_clock_typ.spef
write_verilog $build_dir/3_clock.v
