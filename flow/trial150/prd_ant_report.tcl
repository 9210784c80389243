# Bank timing and failing setup endpoints of one trial stage of the partition

source flow/lib/common.tcl
source flow/trial150/prd_ant_banks.tcl

set stage $::env(TRIAL_STAGE)
open_stage $stage [expr {$stage ni {1_floorplan 2_place}}]
if {$stage eq "4_global_route"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

report_banks $build_dir/reports/${stage}_banks.rpt

# Every setup endpoint under zero, worst path each, for the class table.
set channel [open $build_dir/reports/${stage}_failing.tsv w]
puts $channel "slack\tstartpoint\tendpoint"
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
  puts $channel [format "%.3f\t%s\t%s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $channel

set channel [open $build_dir/reports/${stage}_hold.tsv w]
puts $channel "slack\tstartpoint\tendpoint"
foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
  puts $channel [format "%.3f\t%s\t%s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $channel
