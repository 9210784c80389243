# Top clock tree

source flow/lib/common.tcl

open_stage 2_place

# IHP cells allow a fanout of eight, so leaf clusters keep to that.
clock_tree_synthesis -buf_list $cts_buffers -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -max_skew $cts_max_skew
report_cts -out_file $build_dir/reports/3_clock_tree.rpt

# Port budgets follow the tree, so the constraints are read again.
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
# Hold into the FIFO and the partitions needs margin beyond the estimate.
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

save_stage 3_clock
report_stage 3_clock
report_clock_skew >> $build_dir/reports/3_clock.rpt
