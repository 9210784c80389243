# Parasitics of the final database, one SPEF a corner

source flow/lib/common.tcl

# a flow variant beside the level's build
if {[info exists ::env(FLOW_BUILD)]} {
  set build_dir $::env(FLOW_BUILD)
}

# OpenROAD's extractor runs on the final DEF, as in sign-off. The router's own
# extraction of the same layout and rules gave about 5% more capacitance on
# signal nets and 10% on clock nets, so flat timing read the top's worst path
# 0.063 ns below sign-off. The platform's setRC.tcl is not sourced, so the
# vias keep the technology LEF's resistance.
read_views
read_def $build_dir/5_final.def

extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
set nominal $build_dir/5_final_typ.spef
write_spef $nominal

# The flow's rules are nominal, so they give the typical SPEF as they stand.
# The kit's minimum and maximum rule sets lie 11% either side of them on
# capacitance, so the slow and fast SPEFs scale the capacitance unit by that
# much. Resistance stays nominal.
set source [open $nominal]
set text [read $source]
close $source
foreach {corner unit} {slow 1.11 fast 0.89} {
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $unit PF" scaled]} {
    error "spef: no capacitance unit in $nominal"
  }
  set target [open $build_dir/5_final_$corner.spef w]
  puts -nonewline $target $scaled
  close $target
}
