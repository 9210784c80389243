# Time that the top takes of each partition port, from flat timing of routed layouts

set ::env(FLOW_LEVEL) prd_top
source flow/lib/common.tcl

set top_dir $::env(BOUNDARY_TOP)
set partition_dir $::env(BOUNDARY_PARTITION)
set partitions {u_ant0 u_ant1 u_ant2 u_ant3}

# flat design at the slow corner
define_corners slow
read_liberty [cell_liberty slow]
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty [sram_liberty $macro slow]
}
read_verilog $partition_dir/5_final.v
read_verilog $top_dir/5_final.v
link_design prd_top

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $top_dir/5_final_slow.spef
foreach partition $partitions {
  read_spef -path $partition $partition_dir/5_final_slow.spef
}
set period [get_property [get_clocks clk] period]

# A port's outside time counts from the mean clock arrival at its partition's
# registers: for an input up to the first cell inside, for an output from the
# last cell inside to the top's register, with its setup and the uncertainty.
set channel [open $build_dir/reports/boundary.tsv w]
puts $channel "partition\tport\tdirection\toutside_ns\tslack_ns"
set register_clocks [all_registers -edge_triggered -clock_pins]
foreach partition $partitions {
  set total 0.0
  set count 0
  foreach pin $register_clocks {
    if {![string match $partition/* [get_full_name $pin]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  set mean [expr {$total / $count}]
  puts "boundary: $partition mean clock arrival [format %.3f $mean] ns over $count registers"
  foreach pin [get_pins $partition/*] {
    set name [string range [get_full_name $pin] [string length $partition/] end]
    if {$name eq "clk"} continue
    set direction [get_property $pin direction]
    set paths [find_timing_paths -path_delay max -through $pin -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} continue
    set path [lindex $paths 0]
    set points [get_property $path points]
    set inside {}
    foreach point $points {
      if {[string match $partition/* [get_full_name [get_property $point pin]]]} {
        lappend inside $point
      }
    }
    if {[llength $inside] == 0} continue
    set slack [get_property $path slack]
    if {$direction eq "input"} {
      set outside [expr {[get_property [lindex $inside 0] arrival] - $mean}]
    } else {
      set leave [get_property [lindex $inside end] arrival]
      set end_arrival [get_property [lindex $points end] arrival]
      set required [expr {$end_arrival + $slack}]
      set outside [expr {$mean + $period - $required + $end_arrival - $leave}]
    }
    puts $channel [format "%s\t%s\t%s\t%.3f\t%.3f" $partition $name $direction $outside $slack]
  }
}
close $channel
