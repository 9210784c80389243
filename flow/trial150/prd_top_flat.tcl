# Flat timing of a trial top with the trial partitions' netlists, one mode and corner a session

set ::env(FLOW_LEVEL) prd_top
source flow/lib/common.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set partitions {u_ant0 u_ant1 u_ant2 u_ant3}

# views
# Liberty alone, so that prd_ant links to its netlist and not to its abstract.
define_corners $corner
read_liberty [cell_liberty $corner]
foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty [sram_liberty $macro $corner]
}
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design prd_top

set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# The trial levels are not routed, so their parasitics are the router's
# estimates, scaled to the corner as the release flow scales extraction.
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(FLAT_PARTITION_SPEF)
}
report_parasitic_annotation

puts "flat: setup [format %.3f [worst_slack -max]]"
puts "flat: hold [format %.3f [worst_slack -min]]"
puts "flat: setup_tns [format %.3f [total_negative_slack -max]]"
puts "flat: hold_tns [format %.3f [total_negative_slack -min]]"

# The clock of a path's end: pclk for the APB side's registers and ports,
# clk for every other register, and port for the other ports.
set pclk_cells [dict create]
foreach cell [all_registers -clock pclk] {
  dict set pclk_cells [get_full_name $cell] 1
}

proc pin_clock {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return [expr {[string match apb_* $name] ? "pclk" : "port"}]
  }
  return [expr {[dict exists $::pclk_cells [file dirname $name]] ? "pclk" : "clk"}]
}

# endpoints
# Setup endpoints under 0.3 ns and hold endpoints under zero, worst path
# each, in the lines that the class table reads.
set kind [expr {$corner eq "slow" ? "max" : "min"}]
set limit [expr {$corner eq "slow" ? 0.3 : 0.0}]
set channel [open $::env(FLAT_ENDPOINTS) w]
set count 0
foreach path [find_timing_paths -path_delay $kind -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $limit] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  puts $channel [format "endpoint %.3f %s %s %s %s %s" [get_property $path slack] \
    [lindex [split [get_full_name $end] /] end] [get_full_name $end] [get_full_name $start] \
    [pin_clock $start] [pin_clock $end]]
  incr count
}
puts $channel "listed $count"
close $channel

report_checks -path_delay $kind -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded -digits 3
puts "flat: done"
