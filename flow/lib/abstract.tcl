# LEF and Liberty views of a hardened level, one corner a session

source flow/lib/common.tcl

set source_stage $::env(ABSTRACT_SOURCE)
set corner $::env(ABSTRACT_CORNER)
set clocked [expr {$source_stage ni {1_floorplan 2_place}}]
set abstract_dir $build_dir/abstract
file mkdir $abstract_dir

# The views are written from constraints without the driving cell on the
# clock port, which would otherwise be counted into every arc.
set source [open $sdc_file]
set text [read $source]
close $source
set stripped [open $abstract_dir/$design.sdc w]
foreach line [split $text \n] {
  if {![string match *set_driving_cell* $line]} {
    puts $stripped $line
  }
}
close $stripped
set sdc_file $abstract_dir/$design.sdc

open_stage $source_stage $clocked [list $corner]
if {$clocked} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# The source latency of the clock port belongs to the top.
set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design $abstract_dir/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$design.lef
}
