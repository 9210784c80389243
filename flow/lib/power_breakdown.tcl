# Power of every instance on the workload, for scripts/power_breakdown.py

foreach name {POWER_LEVEL POWER_NETLIST POWER_SPEF POWER_SAIF POWER_SCOPE POWER_LIBERTY POWER_SDC POWER_OUT} {
  if {![info exists ::env($name)]} {
    error "power_breakdown: $name is not set"
  }
}
foreach file [concat $::env(POWER_NETLIST) $::env(POWER_SPEF) $::env(POWER_SAIF) $::env(POWER_LIBERTY) $::env(POWER_SDC)] {
  if {![file exists $file] || [file size $file] == 0} {
    error "power_breakdown: no $file"
  }
}
set out $::env(POWER_OUT)
file mkdir $out

# design at the power corner
foreach liberty $::env(POWER_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(POWER_NETLIST)
link_design $::env(POWER_LEVEL)

set ::SIGNOFF_MODE func
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)

# workload activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)
report_activity_annotation > $out/annotation.txt

report_power -digits 6 > $out/groups.txt
set cells [get_cells *]
report_power -instances $cells -format json > $out/instances.json

# clock pins of the flops
# Holding every other pin of the flops still leaves the power that their
# clock pins draw at the workload's clock activity.
set flops [get_cells -filter "ref_name =~ sg13g2_sdf*"]
set held [get_pins -of_objects $flops -filter "direction != input || name != CLK"]
set_power_activity -pins $held -density 0 -duty 0.5
report_power -instances $flops -format json > $out/flop_clock_pins.json
puts "power_breakdown: [llength $cells] instances, [llength $flops] flops"
