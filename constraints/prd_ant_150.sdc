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
# more than a period, so the banks' clock pins are built 1.3 ns ahead of the
# read data registers. Until the tree exists the lead is stated here, so that
# synthesis and placement time the reads and the writes as they will be.
if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
  set_clock_latency -1.3 [get_pins -hierarchical */A_CLK]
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
# Both sides of every boundary port are registered. At 6.666 ns the flat
# paths through the ports take up to 3.1 ns outside the partition (the
# settings from the register file across the spine) and up to 2.0 ns inside
# (rd_data to the pin field), so the top keeps 3.6 ns and the partition the
# rest less the uncertainty. The spare pins get the same budget, which a
# metal-only change that uses one must meet. Shift mode gives each side half
# of its period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set boundary_delay [expr {$mode eq "shift" ? 0.5 * $clk_period : 3.6}]
set boundary_inputs [get_ports {in_* rd_req rd_carrier* cfg_* spare_in*}]
set boundary_outputs [get_ports {job_* rd_valid rd_data* spare_out*}]
set_input_delay {*}$outside -max $boundary_delay $boundary_inputs
set_input_delay {*}$outside -min 0.0 $boundary_inputs
set_output_delay {*}$outside -max $boundary_delay $boundary_outputs
set_output_delay {*}$outside -min 0.0 $boundary_outputs

# reset
# rst_n leaves the top's reset synchronizer beside the pin field about 1.2 ns
# after the clock, and its tree inside reaches every register in about 2.8 ns
# with the recovery time, so the outside keeps 2.0 ns.
set reset_delay [expr {$mode eq "shift" ? 0.5 * $clk_period : 2.0}]
set_input_delay {*}$outside -max $reset_delay [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# scan ports
# The top passes scan ports from its own pads to the partition. In shift
# mode that is the top's scan budget of a quarter of the period plus 15% of
# it for the wire down the north channel. In functional mode the quarter is
# 1.67 ns and the wire about 1.2 ns, so the outside keeps 3.2 ns.
set scan_delay [expr {$mode eq "shift" ? 0.40 * $clk_period : 3.2}]
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set_input_delay {*}$outside -max $scan_delay $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
set_output_delay {*}$outside -max $scan_delay $scan_outputs
set_output_delay {*}$outside -min 0.0 $scan_outputs
