# Failing endpoints, report queue and clock arrival of one trial stage of the top

source flow/lib/common.tcl

set stage $::env(TRIAL_STAGE)
open_stage $stage [expr {$stage ni {1_floorplan 2_place}}]
if {$stage eq "4_global_route"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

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

proc path_line {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  format "endpoint %.3f %s %s %s %s %s" [get_property $path slack] [lindex [split [get_full_name $end] /] end] \
    [get_full_name $end] [get_full_name $start] [pin_clock $start] [pin_clock $end]
}

# endpoints
# Every setup endpoint under the margin at slow and every hold endpoint under
# zero at fast, worst path each, for the class table.
set setup_limit 0.3
foreach {file kind corner limit} [list endpoints max slow $setup_limit hold_endpoints min fast 0.0] {
  set channel [open $build_dir/reports/${stage}_$file.txt w]
  set count 0
  foreach path [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max $limit] {
    puts $channel [path_line $path]
    incr count
  }
  puts $channel "listed $count"
  close $channel
}

# report queue
# Setup at slow and hold at fast of each pin group of the FIFO macro, the
# read path from its data outputs, and the clock arrival at the macro
# against its read register and the registers that drive it.
set report $build_dir/reports/${stage}_fifo.rpt
set channel [open $report w]
set macro u_report.u_fifo.u_macro
set groups {
  write_data A_DIN*
  write_address A_ADDR*
  write_enables {A_MEN A_WEN}
  read_address B_ADDR*
  read_enables {B_MEN B_REN}
}
foreach {name pattern} $groups {
  set pins [get_pins [lmap pin $pattern { string cat $macro/ $pin }]]
  foreach {kind corner} {max slow min fast} {
    set paths [find_timing_paths -path_delay $kind -corner $corner -to $pins -group_path_count 1 -endpoint_path_count 1]
    foreach path $paths {
      puts $channel [format "fifo %s %s %.3f %s -> %s" $name $kind [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
set outputs [get_pins $macro/B_DOUT*]
foreach {kind corner} {max slow min fast} {
  foreach path [find_timing_paths -path_delay $kind -corner $corner -through $outputs -group_path_count 1 \
      -endpoint_path_count 1] {
    puts $channel [format "fifo read_data %s %.3f %s -> %s" $kind [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
if {$stage ni {1_floorplan 2_place}} {
  foreach {name pins} [list \
      macro_clock [get_pins $macro/B_CLK] \
      read_registers [get_pins u_report.u_fifo.read_data*/CLK] \
      write_drivers [get_pins {u_combine.word_data*/CLK u_report.write_pointer*/CLK}]] {
    set arrivals [lmap pin $pins { get_property $pin arrival_max_rise }]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $channel [format "fifo clock %s %d mean %.3f min %.3f max %.3f" $name [llength $arrivals] $mean \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
}
close $channel
report_checks -path_delay max -corner slow -through $outputs -fields {slew capacitance fanout} >> $report

# paths of each class
report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} > $build_dir/reports/${stage}_paths.rpt
puts "$stage: setup [format %.3f [worst_slack -max]] hold [format %.3f [worst_slack -min]]\
  tns [format %.3f [total_negative_slack -max]]"
