# Bank timing and failing setup endpoints of one trial stage of the partition

source flow/lib/common.tcl
source flow/trial150/prd_ant_trial.tcl

set stage $::env(TRIAL_STAGE)
open_stage $stage [expr {$stage ni {1_floorplan 2_place}}]
if {$stage eq "4_global_route"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

report_banks $build_dir/reports/${stage}_banks.rpt

# Every endpoint under zero, worst path each, for the class table, and the
# setup endpoints within 5% of the period.
write_endpoints $build_dir/reports/${stage}_failing.tsv max
write_endpoints $build_dir/reports/${stage}_hold.tsv min
write_endpoints $build_dir/reports/${stage}_near.tsv max [expr {0.05 * [get_property [get_clocks clk] period]}]

# Worst setup slack of every port's paths, for the port budgets.
set channel [open $build_dir/reports/${stage}_ports.tsv w]
puts $channel "port\tdirection\tslack"
foreach port [get_ports *] {
  set slack [get_property $port slack_max]
  if {$slack eq "" || $slack > 1e9} continue
  puts $channel [format "%s\t%s\t%.3f" [get_full_name $port] [get_property $port direction] $slack]
}
close $channel
