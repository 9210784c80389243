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
read_verilog $::env(FLAT_TOP_NETLIST)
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
# Loads are counted on the flat net, which report_net follows through the
# partition's ports. get_pins on the driver's own net stops at the port and
# would take a partition output for an open one.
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
    # An open output of a spare cell has no net at all.
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net eq "" || $net eq "NULL"} {
      puts "flat: unannotated $name 0"
      continue
    }
    sta::redirect_string_begin
    report_net $name
    set connections [sta::redirect_string_end]
    if {![regexp {Number of loads: (\d+)} $connections -> loads]} {
      set loads unknown
    }
    puts "flat: unannotated $name $loads"
  }
}

# ports
# Each port's net must come from its own level's SPEF. Where the partition's
# side of a boundary net is missing, the timer takes the top's side alone and
# still counts the net as annotated.
foreach port [get_ports *] {
  puts "flat: port prd_top [get_full_name $port]"
}
set partition [lindex $partitions 0]
foreach pin [get_pins -of_objects [get_cells $partition]] {
  puts "flat: port prd_ant [string range [get_full_name $pin] [string length $partition/] end]"
}

# slack
puts "flat: setup [format %.3f [worst_slack -max]]"
puts "flat: hold [format %.3f [worst_slack -min]]"
puts "flat: setup_tns [format %.3f [total_negative_slack -max]]"
puts "flat: hold_tns [format %.3f [total_negative_slack -min]]"
report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3

# clock arrival
# Insertion and spread are read without the OCV derates, so that they show
# the tree alone at this corner. The SRAMs' BIST clocks are tied off and
# carry no clock.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set sinks [all_registers -edge_triggered -clock_pins]
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set macro_sinks [get_pins -of_objects $macros -filter "direction == input && is_clock == 1"]
set unclocked 0
set groups {}
foreach {kind pins} [list register $sinks sram $macro_sinks] {
  foreach pin $pins {
    set name [get_full_name $pin]
    set clocks [get_property $pin clocks]
    if {$clocks eq ""} {
      if {$kind eq "register"} {
        incr unclocked
      }
      continue
    }
    set group [lindex [split $name /] 0]
    if {$group ni $partitions} {
      set group top
    }
    set arrival [get_property $pin arrival_max_rise]
    foreach clock $clocks {
      set key [list [get_name $clock] $group $kind]
      if {![dict exists $groups $key]} {
        dict set groups $key [list 0 $arrival $name $arrival $name]
      }
      lassign [dict get $groups $key] count earliest first latest last
      if {$arrival < $earliest} {
        set earliest $arrival
        set first $name
      }
      if {$arrival > $latest} {
        set latest $arrival
        set last $name
      }
      dict set groups $key [list [incr count] $earliest $first $latest $last]
    }
  }
}
puts "flat: unclocked_sinks $unclocked"
dict for {key figures} $groups {
  lassign $figures count earliest first latest last
  puts [format "flat: clock %s %s %s %d %.3f %.3f %s %s" {*}$key $count $earliest $latest $first $last]
}
puts "flat: done"
