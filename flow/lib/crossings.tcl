# Routed delays of the top's clk and pclk crossings, slow corner, functional mode

set ::env(FLOW_LEVEL) prd_top
source flow/lib/common.tcl

# routed database and its extracted parasitics
set ::SIGNOFF_MODE func
read_views slow
read_db $build_dir/5_final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef -corner slow $build_dir/5_final_slow.spef

# Each line gives the path's start, end, arrival from the launching clock
# edge (clock latency is not counted, as in the bound) and slack.
proc report_crossing {name from to} {
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "crossings: no path for $name"
  }
  set worst_delay 0.0
  foreach path $paths {
    set worst_delay [expr {max($worst_delay, [get_property $path arrival])}]
  }
  puts [format "crossings: %s paths %d worst_delay_ns %.3f worst_slack_ns %.3f" $name [llength $paths] \
    $worst_delay [get_property [lindex $paths 0] slack]]
  foreach path [lrange $paths 0 2] {
    puts [format "crossings: %s %s -> %s delay_ns %.3f slack_ns %.3f" $name \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
      [get_property $path arrival] [get_property $path slack]]
  }
}

# handshake, read data and held access
report_crossing request [get_cells u_apb.request*] [get_clocks clk]
report_crossing acknowledge [get_cells u_apb.acknowledge*] [get_clocks pclk]
report_crossing read_data [get_cells {u_apb.clk_read_data* u_apb.clk_error*}] [get_clocks pclk]
report_crossing held [get_cells {u_apb.access_address* u_apb.access_write*}] [get_clocks clk]
