# Antenna partition clock tree of the 150 MHz trial, with the banks' lead

source flow/lib/common.tcl
source flow/trial150/prd_ant_trial.tcl

open_stage 2_place

# The lead stated in the constraints stands for the tree until it is built,
# and a latency on a pin would hide the built one from the timer.
unset_clock_latency [get_pins -hierarchical */A_CLK]

# banks off the tree
# The tree builder balances every sink and ignores a latency stated on a
# pin, so the banks' clock pins leave the clock net while it builds the tree
# and are hung on an earlier point of it afterwards.
set banks [macros_of RM_IHPSG13_1P_512x32_c2_bm_bist]
foreach bank $banks {
  [$bank findITerm A_CLK] disconnect
}

clock_tree_synthesis -buf_list $cts_buffers -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -max_skew $cts_max_skew
report_cts -out_file $build_dir/reports/3_clock_tree.rpt

set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# bank clock lead
# Each bank's clock pin gets a buffer, fed from the ungated tree net that
# brings the pin closest to its read registers' mean arrival less the lead.
# The buffer stands beside the tree net's driver and drives the wire to the
# bank, so the tree's own nets keep their loads. The nearest candidates by
# arrival are each tried and timed, and the best is kept.
set bank_lead 1.3
set bank_driver sg13g2_buf_8
set bank_tries 8
set tree_points [ungated_tree_points]
foreach bank $banks {
  set name [$bank getName]
  set pin [$bank findITerm A_CLK]
  lassign [pin_centre $pin] x y
  set target [expr {[mean_arrival [read_registers $bank]] - $bank_lead}]
  set ranked {}
  foreach {net driver arrival} $tree_points {
    lassign [pin_centre $driver] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    # about 0.1 ns for the buffer and 0.1 ns for each 300 um of wire
    lappend ranked [list [expr {abs($arrival + 0.1 + $distance / 3000.0 - $target)}] $net $driver_x $driver_y]
  }
  set best ""
  set best_error 1e9
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$bank_tries - 1}]] {
    lassign $candidate - net driver_x driver_y
    hang_bank $bank $net $bank_driver $driver_x $driver_y
    set error [expr {abs([get_property [get_pins $name/A_CLK] arrival_max_rise] - $target)}]
    if {$error < $best_error} {
      set best $candidate
      set best_error $error
    }
    unhang_bank $bank
  }
  lassign $best - net driver_x driver_y
  set driver [hang_bank $bank $net $bank_driver $driver_x $driver_y]
  $driver setDoNotTouch 1
  puts [format "clock: %s on %s, %.3f ns from its aim of %.3f ns" $name [$net getName] $best_error $target]
}
detailed_placement
estimate_parasitics -placement
foreach bank $banks {
  [[$bank findITerm A_CLK] getNet] setDoNotTouch 1
}
report_banks $build_dir/reports/3_clock_banks_tree.rpt

# Port budgets follow the tree, so the constraints are read again.
read_sdc $sdc_file
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
# Hold into the banks needs margin beyond the estimate.
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

save_stage 3_clock
report_stage 3_clock
report_clock_skew >> $build_dir/reports/3_clock.rpt
report_banks $build_dir/reports/3_clock_banks.rpt
