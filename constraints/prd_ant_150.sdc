# Antenna partition constraints of the 150 MHz grade, one file for all modes

# mode
# Without a mode the layout flow reads this file with scan_en free, so that
# repair covers functional and shift paths in one pass.
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}
if {$mode ni {func shift flow}} {
  error "prd_ant_150.sdc: unknown mode $mode"
}

# clk
set clk_period [expr {$mode eq "shift" ? 40.0 : 6.666}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# bank clock lead
# A bank gives its read data 6.7 to 7.0 ns after its clock at the slow corner,
# more than a period, so the banks' clock pins are built 1.2 ns ahead of the
# read data registers. Until the tree exists the lead is stated here, so that
# synthesis and placement time the reads and the writes as they will be.
if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
  set_clock_latency -1.2 [get_pins -hierarchical */A_CLK]
}

# test control
# Functional mode holds the scan muxes on the data inputs.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
# Shift mode holds the scan muxes on the chain inputs.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# boundary budgets
# Both sides of every boundary port are registered, so each side gets half
# of the period. The top's register and its wire to the pin field use the
# outer half, the partition's input or output register the inner half. The
# spare pins get the same budget, which a metal-only change that uses one
# must meet.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set boundary_delay [expr {0.5 * $clk_period}]
set boundary_inputs [get_ports {rst_n in_* rd_req rd_carrier* cfg_* spare_in*}]
set boundary_outputs [get_ports {job_* rd_valid rd_data* spare_out*}]
set_input_delay {*}$outside -max $boundary_delay $boundary_inputs
set_input_delay {*}$outside -min 0.0 $boundary_inputs
set_output_delay {*}$outside -max $boundary_delay $boundary_outputs
set_output_delay {*}$outside -min 0.0 $boundary_outputs

# scan ports
# The top passes scan ports straight from its own pads to the partition, so
# the partition gets the top's scan budget (a quarter of the period) plus
# 15% of the period for the wire down the north channel.
set scan_delay [expr {0.40 * $clk_period}]
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max $scan_delay $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max $scan_delay $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs
