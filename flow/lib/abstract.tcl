# LEF and Liberty views of a hardened level, one corner a session

source flow/lib/common.tcl

# a flow variant beside the level's build
if {[info exists ::env(FLOW_BUILD)]} {
  set build_dir $::env(FLOW_BUILD)
}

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

# Only this corner is loaded. With several corners in one session, every
# view gets the slow corner's clock-to-output.
open_stage $source_stage $clocked [list $corner]

# parasitics
# The final database is timed with the extracted SPEF of this corner. It is
# read after the constraints, because a load set later is not timed until the
# parasitics are read again. Earlier stages have estimates only.
if {$source_stage eq "5_final"} {
  set spef $build_dir/5_final_$corner.spef
  if {![file exists $spef] || [file mtime $spef] < [file mtime $build_dir/5_final.odb]} {
    error "abstract: $spef is missing or older than $build_dir/5_final.odb"
  }
  read_spef $spef

  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "abstract: annotation report not read"
  }
  if {$partial > 0} {
    error "abstract: $partial drivers with parasitics in part"
  }
  foreach line [lrange [split $annotation \n] 1 end] {
    set pin [string trim $line]
    if {$pin eq "" || [string match Found* $pin]} continue
    # open outputs of the spare cells
    set slash [string last / $pin]
    set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst ne "NULL"} {
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} continue
    }
    sta::redirect_string_begin
    report_net $pin
    set connections [sta::redirect_string_end]
    if {![regexp {Number of loads: (\d+)} $connections -> loads] || $loads > 0} {
      error "abstract: $pin drives a load without parasitics"
    }
  }
  puts "abstract: $spef read, $unannotated drivers without a load and without parasitics"
} elseif {$clocked} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# The source latency of the clock port belongs to the top.
set_clock_latency -source 0 [all_clocks]
set view $abstract_dir/${design}_$corner.lib
write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design $view
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$design.lef
}

# Clock-to-output of every output, from the first entry of its first
# rising-edge table.
proc clock_to_output {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set delays {}
  foreach block [lrange [split [string map [list "pin(" \x01] $text] \x01] 1 end] {
    if {![regexp {^"([^"]+)"\)\s*\{\s*direction : output;} $block -> pin]} continue
    set arc [string first "timing_type : rising_edge;" $block]
    if {$arc < 0} continue
    if {[regexp {cell_rise\(\w+\) \{\s*values\("([-0-9.eE+]+)} [string range $block $arc end] -> delay]} {
      dict set delays $pin $delay
    }
  }
  return $delays
}

# fast view check
# A fast view that carries the slow clock-to-output hides hold misses at the
# top. The fast corner's cells are well over twice as fast as the slow
# corner's, so every output must come out under 75% of its slow delay.
if {$corner eq "fast"} {
  set slow_view $abstract_dir/${design}_slow.lib
  if {![file exists $slow_view]} {
    error "abstract: no $slow_view to compare the fast view with"
  }
  set slow [clock_to_output $slow_view]
  set fast [clock_to_output $view]
  if {[dict size $slow] == 0 || [lsort [dict keys $slow]] ne [lsort [dict keys $fast]]} {
    error "abstract: the slow and fast views have different clocked outputs ([dict size $slow], [dict size $fast])"
  }
  set ratios {}
  dict for {pin delay} $fast {
    set ratio [expr {$delay / [dict get $slow $pin]}]
    lappend ratios $ratio
    if {$ratio > 0.75} {
      error "abstract: fast clock-to-output of $pin is $delay ns against [dict get $slow $pin] ns slow"
    }
  }
  set ratios [lsort -real $ratios]
  puts [format "abstract: %d outputs, fast clock-to-output %.2f to %.2f of the slow" \
    [llength $ratios] [lindex $ratios 0] [lindex $ratios end]]
}
