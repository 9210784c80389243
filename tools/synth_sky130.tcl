#!/usr/bin/env gatesyn
# Synthesis of the sky130 reference netlist with gatesyn

# Words before -- are name=value settings (top, out, sdc, threads, and any
# number of reset), the RTL files follow.
set separator [lsearch -exact $argv --]
set resets {}
foreach word [lrange $argv 0 [expr {$separator - 1}]] {
  lassign [split $word =] name value
  if {$name eq "reset"} {
    lappend resets $value
  } else {
    set $name $value
  }
}
set rtl_files [lrange $argv [expr {$separator + 1}] end]
file mkdir $out

# kit views at the typical corner, macros last
# The SRAM macros come with typical Liberty only, so the cells take the same
# corner and every figure of this netlist is a typical-corner estimate.
set cells $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set sram $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
read_liberty $cells/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $sram/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $sram/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_lef -tech $cells/techlef/sky130_fd_sc_hd__nom.tlef
read_lef $cells/lef/sky130_fd_sc_hd.lef
read_lef $sram/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $sram/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef

# Plain flops and gates only, as on IHP. Clock gates come from the kit
# wrapper alone, and probe and low-power cells are for other flows.
set_dont_use {sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__dlclkp_*
              sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*
              sky130_fd_sc_hd__ebufn_* sky130_fd_sc_hd__einv* sky130_fd_sc_hd__probe*
              sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__diode_*}

# registers as written
# The same register policy as the IHP synthesis, so that the two netlists
# differ by kit only.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $resets
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

read_rtl -top $top {*}$rtl_files
link_design $top
read_sdc -read_dir /opt/signoff $sdc

set_thread_count $threads
synthesize -stages $out/stages

write_netlist $out/$top.v
report_cell_usage > $out/cells.rpt
report_design_area >> $out/cells.rpt
report_results > $out/timing.rpt
report_estimate -path_count 2 >> $out/timing.rpt

# The netlist's own paths still lack the buffers that are left to layout.
report_checks -path_count 10 > $out/netlist_paths.rpt
report_wns >> $out/netlist_paths.rpt
report_tns >> $out/netlist_paths.rpt

# SRAM read paths, which start at the falling edge on sky130
report_checks -path_count 2 -through [get_pins -hierarchical *u_macro/dout0*] > $out/macro_paths.rpt
report_checks -path_count 2 -through [get_pins -hierarchical *u_macro/dout1*] >> $out/macro_paths.rpt
