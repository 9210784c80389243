# Netlist and estimated parasitics of one trial stage, a SPEF for each corner, for flat timing

source flow/lib/common.tcl

set stage $::env(TRIAL_STAGE)
open_stage $stage 1 typ
if {$stage eq "4_global_route"} {
  estimate_parasitics -global_routing -spef_file $build_dir/${stage}_typ.spef
} else {
  estimate_parasitics -placement -spef_file $build_dir/${stage}_typ.spef
}
write_verilog $build_dir/${stage}.v

# The kit's minimum and maximum rule sets lie 11% either side of the nominal
# rules on capacitance, as the release flow's extraction assumes.
set source [open $build_dir/${stage}_typ.spef]
set text [read $source]
close $source
foreach {corner unit} {slow 1.11 fast 0.89} {
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $unit PF" scaled]} {
    error "spef: no capacitance unit in $build_dir/${stage}_typ.spef"
  }
  set target [open $build_dir/${stage}_$corner.spef w]
  puts -nonewline $target $scaled
  close $target
}
