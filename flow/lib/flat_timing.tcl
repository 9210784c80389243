# Flat timing of the top with the partitions' routed netlists, one mode and corner a session

set ::env(FLOW_LEVEL) prd_top
source flow/lib/common.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set partition_srams {RM_IHPSG13_1P_512x32_c2_bm_bist}
set partitions {u_ant0 u_ant1 u_ant2 u_ant3}

# views
# Liberty alone, so that prd_ant links to its own netlist and not to the
# abstract that the top was laid out with.
define_corners $corner
read_liberty [cell_liberty $corner]
foreach macro [concat $srams $partition_srams] {
  read_liberty [sram_liberty $macro $corner]
}
read_verilog build/prd_ant/5_final.v
read_verilog build/prd_top/5_final.v
link_design prd_top

# constraints
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# parasitics
# The SPEFs are read after the constraints, because a load set later is not
# timed until the parasitics are read again.
read_spef $::env(FLAT_TOP_SPEF)
foreach partition $partitions {
  read_spef -path $partition $::env(FLAT_PARTITION_SPEF)
}

# annotation
# A driver without parasitics counts only where its net has other pins.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[regexp {^Found (\d+) unannotated drivers} $name -> count]} {
    puts "flat: unannotated_drivers $count"
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $name -> count]} {
    puts "flat: partial_drivers $count"
  } elseif {$name ne ""} {
    set net [get_nets -of_objects [get_pins $name]]
    set others [expr {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
    puts "flat: unannotated $name $others"
  }
}

# slack
puts "flat: setup [format %.3f [worst_slack -max]]"
puts "flat: hold [format %.3f [worst_slack -min]]"
puts "flat: setup_tns [format %.3f [total_negative_slack -max]]"
puts "flat: hold_tns [format %.3f [total_negative_slack -min]]"
report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3
puts "flat: done"
