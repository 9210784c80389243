# Top constraints, one file for all modes

# mode
# Without a mode the layout flow reads this file with scan_en and test_mode
# free, so that repair covers functional and shift paths in one pass.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "prd_top.sdc: unknown mode $mode"
}

# clk
set clk_period [expr {$mode eq "shift" ? 40.0 : 8.0}]
create_clock -name clk -period $clk_period [get_ports clk]

# pclk
set pclk_period [expr {$mode eq "shift" ? 40.0 : 25.0}]
create_clock -name pclk -period $pclk_period [get_ports pclk]

set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# clk and pclk crossings
# The two clocks are asynchronous. Only the APB request and acknowledge, the
# address and data held while they run, and the resets cross. The bounds
# come from the bridge's synchronizers at the functional periods, in every
# mode.

# The request and the acknowledge each pass a two-stage synchronizer. The
# register file performs an access in the third clk cycle after the request
# is captured and raises the acknowledge two cycles later, so apb_pready
# comes on the fourth pclk edge after the request only while the two paths
# together take at most 2 x 25.0 - 5 x 8.0 = 10.0 ns. Each path gets 3.3 ns,
# which leaves 3.4 ns for clock-to-output and setup.
set_max_delay -ignore_clock_latency 3.3 -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 3.3 -from [get_clocks pclk] -to [get_clocks clk]

# The held address, direction and write data leave on the pclk edge that
# raises the request, and no clk register takes them before the perform
# cycle, three clk cycles after the synchronizer's first stage has captured
# the request. Two core periods keep a whole period of that for the spread
# of the clk tree.
set_max_delay -ignore_clock_latency 16.0 \
  -from [get_cells {u_apb.access_address* u_apb.access_write*}] -to [get_clocks clk]
# Hold between asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Hold between asynchronous clocks has no meaning.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# test control
# Functional mode holds the scan muxes on the data inputs and the reset
# synchronizers in circuit.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
# Shift mode holds the scan muxes on the chain inputs and the resets on their
# pins, bypassing the synchronizers.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# resets
# Both resets are asynchronous at the pins. They are bounded to one core
# period up to the synchronizers and, in shift mode, to every register.
set_max_delay -ignore_clock_latency 8.0 -from [get_ports {rst_n presetn}]
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n presetn}]

# sample links and frame strobe
set sample_inputs [get_ports {smp*_data* smp*_carrier* smp*_frame smp*_valid frame_strobe}]
set sample_outputs [get_ports smp*_ready]
set_input_delay {*}$core -max 3.2 $sample_inputs
set_input_delay {*}$core -min 0.0 $sample_inputs
set_output_delay {*}$core -max 3.2 $sample_outputs
set_output_delay {*}$core -min 0.0 $sample_outputs

# report link
set report_inputs [get_ports rpt_ready]
set report_outputs [get_ports {rpt_data* rpt_valid}]
set_input_delay {*}$core -max 4.0 $report_inputs
set_input_delay {*}$core -min 0.0 $report_inputs
set_output_delay {*}$core -max 4.0 $report_outputs
set_output_delay {*}$core -min 0.0 $report_outputs

# APB
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 11.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 11.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# scan ports
# A quarter of the period on the tester side. Chain 3 holds the pclk
# registers and shifts on pclk, all other chains shift on clk.
set scan_share 0.25
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max [expr {$scan_share * $clk_period}] $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs

# Without a mode, scan_en and test_mode also reach the pclk registers as
# inputs timed on clk, where the crossing bound would hold them to 3.3 ns.
# Both modes hold them constant, so the flow gives them one core period.
if {$mode eq "flow"} {
  set_max_delay -ignore_clock_latency $clk_period -from $test_inputs -to [get_clocks pclk]
}
for {set chain 0} {$chain < 20} {incr chain} {
  if {$chain == 3} {
    set launch $apb
    set scan_delay [expr {$scan_share * $pclk_period}]
  } else {
    set launch $core
    set scan_delay [expr {$scan_share * $clk_period}]
  }
  set_input_delay {*}$launch -max $scan_delay [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$launch -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$launch -max $scan_delay [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$launch -min 0.0 [get_ports "scan_out\[$chain\]"]
}
