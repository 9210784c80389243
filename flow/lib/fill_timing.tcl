# Timing of the final database without and with its GDS metal fill

source flow/lib/common.tcl

set out $build_dir/fill_timing
file mkdir $out

proc write_corners {nominal name} {
  # The same capacitance scaling as the final parasitics: the kit's minimum
  # and maximum rule sets lie 11% either side of the nominal one.
  set source [open $nominal]
  set text [read $source]
  close $source
  foreach {corner unit} {slow 1.11 fast 0.89} {
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $unit PF" scaled]} {
      error "fill_timing: no capacitance unit in $nominal"
    }
    set target [open $::out/${name}_$corner.spef w]
    puts -nonewline $target $scaled
    close $target
  }
  file delete $nominal
}

if {![info exists ::env(FILL_MODE)]} {
  set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  # extraction as for the final SPEFs, on the DEF
  read_views
  read_def $build_dir/5_final.def

  extract_parasitics -ext_model_file $rules
  write_spef $out/bare.spef
  write_corners $out/bare.spef bare

  # The fill goes in as one grounded supply net. Floating fill couples less
  # than that, so the result bounds the fill's effect from above.
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set net [odb::dbNet_create $block fill_ground]
  $net setSpecial
  $net setSigType GROUND
  set wire [odb::dbSWire_create $net ROUTED]
  set listing [open $build_dir/5_fill.txt]
  set count 0
  while {[gets $listing line] >= 0} {
    lassign $line layer_name x1 y1 x2 y2
    odb::dbSBox_create $wire [$tech findLayer $layer_name] $x1 $y1 $x2 $y2 STRIPE
    incr count
  }
  close $listing
  if {$count == 0} {
    error "fill_timing: no fill boxes in $build_dir/5_fill.txt"
  }
  puts "fill_timing: $count fill boxes"

  extract_parasitics -ext_model_file $rules
  write_spef $out/filled.spef
  write_corners $out/filled.spef filled
  exit
}

# One mode and corner a session, as in sign-off
set mode $::env(FILL_MODE)
set corner $::env(FILL_CORNER)
read_views $corner
read_db $build_dir/5_final.odb
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

foreach name {bare filled} {
  read_spef $out/${name}_$corner.spef
  puts [format "fill_timing: %s %s %-6s setup %.3f hold %.3f" $mode $corner $name \
    [worst_slack -max] [worst_slack -min]]
  report_checks -path_delay max -digits 3 > $out/${name}_${mode}_${corner}_setup.rpt
  report_checks -path_delay min -digits 3 > $out/${name}_${mode}_${corner}_hold.rpt
}
