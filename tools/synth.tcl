# Synthesis of one level with gatesyn

# Words before -- are name=value settings (top, out, sdc, threads, and any
# number of blackbox and reset), the RTL files follow.
set separator [lsearch -exact $argv --]
set blackboxes {}
set resets {}
foreach word [lrange $argv 0 [expr {$separator - 1}]] {
  lassign [split $word =] name value
  switch $name {
    blackbox { lappend blackboxes $value }
    reset { lappend resets $value }
    default { set $name $value }
  }
}
set rtl_files [lrange $argv [expr {$separator + 1}] end]
set out_dir $out
file mkdir $out_dir

# kit views, macros last
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# Plain flops only, so that the scan swap maps each one to its scan twin.
# Clock gates come from the kit wrapper alone.
set_dont_use {sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
              sg13g2_dl* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp}

# registers as written
# The register check pairs the netlist's registers with the RTL by name, so
# constant and duplicate registers stay.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $resets
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

set read_options [list -top $top]
foreach module $blackboxes {
  lappend read_options -blackbox $module
}
read_rtl {*}$read_options {*}$rtl_files
link_design $top
read_sdc -read_dir /opt/signoff $sdc

set_thread_count $threads
synthesize -stages $out_dir/stages

write_netlist $out_dir/synth.v
report_cell_usage > $out_dir/cells.rpt
report_design_area >> $out_dir/cells.rpt
report_checks -path_count 10 > $out_dir/timing.rpt
report_wns >> $out_dir/timing.rpt
report_tns >> $out_dir/timing.rpt
