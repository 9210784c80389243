# Release 1.3 metal-only change on release 1.2's routed top
#
# ANTENNA_MASK (word 0x00B) and REVISION 0x0103 are built from spare cells
# by new wiring alone. Every cell stays where it is and keeps its master.

source flow/lib/common.tcl

set base_dir build/prd_top
set build_dir $::env(CHANGE_BUILD)
file mkdir $build_dir/reports

read_views
read_db $base_dir/5_final.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef -corner slow $base_dir/5_final_slow.spef
read_spef -corner fast $base_dir/5_final_fast.spef

set block [ord::get_db_block]
source $build_dir/decode_nets.tcl

# mapping
# Each row is a spare instance, its pins and the signals they take. A signal
# is a name below or a spare output (island/cell); low and high are the
# island's own tie nets. The output becomes the row's signal.
set mapping {
  {select         3  nor2_1   {A group_other B pair_other}      Y}
  {perform_n      3  nand2_1  {A select B perform}              Y}
  {mask_access    3  o21ai_0  {A1 perform_n A2 low B1 high}     Y}
  {error_next     3  o21ai_1  {A1 error_next_n A2 mask_access B1 high} Y}
  {read_term_0    3  a21oi_1  {A1 mask_access A2 mask_0 B1 read_next_0_old} Y}
  {read_next_0    3  inv_1    {A read_term_0}                   Y}
  {read_next_1    3  mux2     {S mask_access A0 read_next_1_old A1 mask_1_copy} X}
  {read_term_2    3  a21oi_0  {A1 mask_access A2 mask_2 B1 read_next_2_old} Y}
  {read_next_2    3  inv_0    {A read_term_2}                   Y}
  {read_mask_3    3  nor2_0   {A perform_n B mask_3_n}          Y}
  {read_next_3    3  xor2     {A read_next_3_old B read_mask_3} X}
  {load_n         10 nand2_0  {A mask_access B write}           Y}
  {load_single    10 inv_0    {A load_n}                        Y}
  {load           10 buf_4    {A load_single}                   X}
  {mask_next_0    9  mux2     {S load A0 mask_0 A1 write_data_0} X}
  {mask_0         9  flop_0   {D mask_next_0 RESET_B reset_9}   Q}
  {mask_0_far     9  buf_4    {A mask_0}                        X}
  {mask_1_n       9  inv_0    {A mask_1}                        Y}
  {load_data_1_n  9  nand2_0  {A load B write_data_1}           Y}
  {mask_next_1    9  o21ai_0  {A1 load A2 mask_1_n B1 load_data_1_n} Y}
  {mask_1         9  flop_1   {D mask_next_1 RESET_B reset_9}   Q}
  {mask_1_copy    9  xor2     {A mask_1 B low}                  X}
  {mask_1_far     8  buf_4    {A mask_1}                        X}
  {mask_next_2    2  mux2     {S load A0 mask_2 A1 write_data_2} X}
  {mask_2         2  flop_0   {D mask_next_2 RESET_B reset_2}   Q}
  {mask_2_far     2  buf_4    {A mask_2}                        X}
  {mask_3_n       2  inv_0    {A mask_3}                        Y}
  {load_data_3_n  2  nand2_0  {A load B write_data_3}           Y}
  {mask_next_3    2  o21ai_0  {A1 load A2 mask_3_n B1 load_data_3_n} Y}
  {mask_3         2  flop_1   {D mask_next_3 RESET_B reset_2}   Q}
  {link_0_select  7  mux2     {S mask_0_far A0 tag_match_0 A1 low} X}
  {link_1_select  7  nor2_0   {A tag_mismatch_1 B mask_1_far}   Y}
  {link_1_reject  7  inv_0    {A link_1_select}                 Y}
  {link_2_select  0  mux2     {S mask_2_far A0 tag_match_2 A1 low} X}
  {link_2_mismatch 1 inv_0    {A tag_match_2}                   Y}
  {link_3_select  1  mux2     {S mask_3 A0 tag_match_3 A1 low}  X}
}

# The loads that move onto a row's output, by rule:
#   flop_d INST       the D pin of a register
#   data_branches N   the loads of net N whose fan-out holds no tag-error gate
#   tag_error K       the tag-error gate's pin that reads the tag net of link K
set moves {
  {read_next_0   {flop_d u_regs.access_read_data\[0\]$_DFFE_PP0P_}}
  {read_next_1   {flop_d u_regs.access_read_data\[1\]$_DFFE_PP0P_}}
  {read_next_2   {flop_d u_regs.access_read_data\[2\]$_DFFE_PP0P_}}
  {read_next_3   {flop_d u_regs.access_read_data\[3\]$_DFFE_PP0P_}}
  {error_next    {flop_d u_regs.access_error$_DFFE_PP0P_}}
  {link_0_select {data_branches tag_match_0}}
  {link_1_reject {data_branches tag_mismatch_1}}
  {link_2_mismatch {tag_error 2}}
  {link_2_select {data_branches tag_match_2}}
  {link_3_select {data_branches tag_match_3}}
}

# queries
proc inst_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "change: no instance $name"
  }
  return $inst
}

proc net_on {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "change: [$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "change: net [$net getName] has no cell driver"
}

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc location {inst} {
  lassign [$inst getLocation] x y
  return [list [microns $x] [microns $y]]
}

proc distance {first second} {
  lassign [location $first] x1 y1
  lassign [location $second] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

proc pin_slack {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin slack_max]
}

# The tag compare of a link is the first cell that is no buffer or inverter
# behind the gate of its sample bit 0, whatever polarity repair left there.
proc tag_root {k} {
  set flop [inst_of "u_link\[$k\].u_core.link_data\[0\]\$_DFF_P_"]
  set gate [[driver_of [net_on $flop D]] getInst]
  set net [net_on $gate A]
  while {[is_repeater [[driver_of $net] getInst]]} {
    set net [net_on [[driver_of $net] getInst] A]
  }
  return $net
}

proc tag_error_gate {k} {
  set flop [inst_of "u_link\[$k\].u_core.tag_error\$_DFF_PP0_"]
  return [[driver_of [net_on $flop D]] getInst]
}

# Whether the fan-out of a load pin, through buffers and inverters, reaches
# the given gate.
proc reaches {iterm gate} {
  set inst [$iterm getInst]
  if {$inst eq $gate} {
    return 1
  }
  if {![is_repeater $inst]} {
    return 0
  }
  set net [output_net $inst]
  if {$net eq "NULL"} {
    return 0
  }
  foreach load [loads_of $net] {
    if {[reaches $load $gate]} {
      return 1
    }
  }
  return 0
}

# the pin of the tag-error gate that reads the tag tree of link k
proc tag_error_pin {k root} {
  set gate [tag_error_gate $k]
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    while {1} {
      if {$net eq $root} {
        return $iterm
      }
      set inst [[driver_of $net] getInst]
      if {![is_repeater $inst]} break
      set net [net_on $inst A]
    }
  }
  error "change: the tag-error gate of link $k reads no net of its tag tree"
}

# Nearest net of the core reset tree to a flop, with room for the given
# number of loads under the Liberty fanout limit of 8. The tree starts behind the scan
# bypass multiplexer, and only nets with an even number of inverters from the
# synchronizer qualify.
proc reset_leaf {flop added} {
  set root [net_on [inst_of {u_core_reset.u_sync.data_out$_DFF_PN0_}] Q]
  set best ""
  set best_distance 1e9
  set queue [list $root 0]
  while {[llength $queue]} {
    set queue [lassign $queue net inverted]
    set resets 0
    foreach load [loads_of $net] {
      set inst [$load getInst]
      if {[is_repeater $inst] || [regexp {^sg13g2_mux2_} [[$inst getMaster] getName]]} {
        set flip [regexp {_inv_} [[$inst getMaster] getName]]
        lappend queue [output_net $inst] [expr {$inverted ^ $flip}]
      } elseif {[[$load getMTerm] getName] eq "RESET_B"} {
        incr resets
      }
    }
    if {$inverted || $resets == 0 || [llength [loads_of $net]] + $added > 8} continue
    set driver [[driver_of $net] getInst]
    set gap [distance $driver $flop]
    if {$gap < $best_distance} {
      set best $net
      set best_distance $gap
    }
  }
  if {$best eq ""} {
    error "change: no reset leaf for [$flop getName]"
  }
  puts [format "change: reset of %s from %s, %.0f um away" [$flop getName] [$best getName] $best_distance]
  return $best
}

# The candidate with the most slack and room for one more load.
proc decode_net {name} {
  set best ""
  foreach candidate [dict get $::decode_nets $name] {
    set net [[ord::get_db_block] findNet $candidate]
    if {$net eq "NULL"} {
      error "change: decode net $candidate is not in the database"
    }
    if {[llength [loads_of $net]] >= 8} continue
    set slack [pin_slack [driver_of $net]]
    if {$best eq "" || $slack > $best_slack} {
      set best $net
      set best_slack $slack
    }
  }
  if {$best eq ""} {
    error "change: no decode net $name with room for a load"
  }
  return $best
}

# existing signals
set signal [dict create]
dict set signal group_other [decode_net group_other]
dict set signal pair_other [decode_net pair_other]
# access_done takes the perform flag one cycle late
dict set signal perform [net_on [inst_of {u_regs.access_done$_DFF_PP0_}] D]
dict set signal write [net_on [inst_of {u_apb.access_write$_DFFE_PP_}] Q]
for {set bit 0} {$bit < 4} {incr bit} {
  dict set signal write_data_$bit [net_on [inst_of "u_apb.access_write_data\[$bit\]\$_DFFE_PP_"] Q]
  dict set signal read_next_${bit}_old [net_on [inst_of "u_regs.access_read_data\[$bit\]\$_DFFE_PP0P_"] D]
}
# The error register's input comes from an inverter, whose input is the
# complement of the refusal that the change qualifies.
set error_driver [[driver_of [net_on [inst_of {u_regs.access_error$_DFFE_PP0P_}] D]] getInst]
if {[[$error_driver getMaster] getName] ne "sg13g2_inv_1" && ![regexp {_inv_} [[$error_driver getMaster] getName]]} {
  error "change: the error register is not driven by an inverter"
}
dict set signal error_next_n [net_on $error_driver A]
for {set k 0} {$k < 4} {incr k} {
  dict set signal tag_match_$k [tag_root $k]
}
# Link 1's compare feeds one inverter, and every branch hangs below it.
set roots_loads [loads_of [dict get $signal tag_match_1]]
if {[llength $roots_loads] != 1 || ![regexp {_inv_} [master_of [lindex $roots_loads 0]]]} {
  error "change: link 1's tag compare does not feed a single inverter"
}
dict set signal tag_mismatch_1 [output_net [[lindex $roots_loads 0] getInst]]
foreach island {2 9} {
  dict set signal reset_$island [reset_leaf [inst_of spare_${island}_flop_0] 2]
}

# slack before the change at every pin it breaks into
set report [open $build_dir/reports/change_points.rpt w]
puts $report "signal net driver slack_ns"
foreach name [lsort [dict keys $signal]] {
  set net [dict get $signal $name]
  set driver [driver_of $net]
  puts $report [format "%s %s %s/%s %.3f" $name [$net getName] [[$driver getInst] getName] \
    [[$driver getMTerm] getName] [pin_slack $driver]]
}
close $report

# The spare flops used must hang on the ungated core clock tree.
foreach island {2 9} {
  foreach flop {flop_0 flop_1} {
    set net [net_on [inst_of spare_${island}_$flop] CLK]
    while {1} {
      set driver [driver_of $net]
      set master [master_of $driver]
      if {![regexp {^sg13g2_buf_} $master]} {
        error "change: spare_${island}_$flop is clocked through $master"
      }
      set net [net_on [$driver getInst] A]
      if {[llength [$net getBTerms]] > 0} break
    }
    if {[[lindex [$net getBTerms] 0] getName] ne "clk"} {
      error "change: spare_${island}_$flop is not on clk"
    }
  }
}

# edits
set touched {}
proc touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::touched $net] < 0} {
    lappend ::touched $net
  }
}

proc attach {iterm net} {
  set inst [$iterm getInst]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old eq $net} {
    return
  }
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    touch $old
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  touch $net
}

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# revision bit 0 moves from its tie-low cell to its tie-high cell
set low_net [net_on [inst_of {u_regs.u_revision[0].u_bit.u_tie_low}] L_LO]
set high_net [net_on [inst_of {u_regs.u_revision[0].u_bit.u_tie_high}] L_HI]
if {[llength [loads_of $high_net]] != 0 || [llength [loads_of $low_net]] == 0} {
  error "change: revision bit 0 is not on its tie-low cell"
}
foreach load [loads_of $low_net] {
  attach $load $high_net
}

# spare outputs get nets named after their signal
foreach row $mapping {
  lassign $row name island cell pins output
  set inst [inst_of spare_${island}_$cell]
  set pin [$inst findITerm $output]
  if {[[$pin getMTerm] getSigType] ne "SIGNAL" || [$pin getNet] ne "NULL" && ![regexp {^flop} $cell]} {
    error "change: spare_${island}_$cell already drives [[$pin getNet] getName]"
  }
  if {[$pin getNet] ne "NULL"} {
    # a spare flop's output may stand in the scan chain: keep that net
    set net [$pin getNet]
  } else {
    set net [odb::dbNet_create $block eco_$name]
    $inst setDoNotTouch 0
    $pin connect $net
  }
  dict set signal $name $net
}

foreach row $mapping {
  lassign $row name island cell pins output
  set inst [inst_of spare_${island}_$cell]
  foreach {pin source} $pins {
    switch $source {
      low { set net [[ord::get_db_block] findNet spare_${island}_low] }
      high { set net [[ord::get_db_block] findNet spare_${island}_high] }
      default { set net [dict get $signal $source] }
    }
    attach [$inst findITerm $pin] $net
  }
}

foreach move $moves {
  lassign $move name rule
  set net [dict get $signal $name]
  switch [lindex $rule 0] {
    flop_d {
      set loads [list [[inst_of [lindex $rule 1]] findITerm D]]
    }
    data_branches {
      set source [dict get $signal [lindex $rule 1]]
      regexp {_(\d+)$} [lindex $rule 1] -> k
      set gate [tag_error_gate $k]
      set loads {}
      foreach load [loads_of $source] {
        if {[string match spare_* [[$load getInst] getName]]} continue
        if {![reaches $load $gate]} {
          lappend loads $load
        }
      }
    }
    tag_error {
      set k [lindex $rule 1]
      set loads [list [tag_error_pin $k [dict get $signal tag_match_$k]]]
    }
  }
  if {[llength $loads] == 0} {
    error "change: nothing to move onto $name"
  }
  foreach load $loads {
    puts "change: [[$load getInst] getName]/[[$load getMTerm] getName] from [[$load getNet] getName] to [$net getName]"
    attach $load $net
  }
}

# Every tag-error gate still reads its link's compare through repeaters
# only, and every sample gate reads the masked select.
foreach k {0 1 2 3} {
  set pin [tag_error_pin $k [dict get $signal tag_match_$k]]
  puts "change: link $k tag error reads [[$pin getNet] getName]"
  set masked [tag_root $k]
  if {![string match eco_link_${k}_* [$masked getName]]} {
    error "change: link $k sample gates read [$masked getName]"
  }
}

# A net left without loads goes, so that its driver's output is open like
# a spare's. The revision bit's tie cells keep theirs, as in release 1.2.
set rerouted {}
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[llength [loads_of $net]] == 0 && [llength [$net getBTerms]] == 0
      && ![[[driver_of $net] getInst] isDoNotTouch]} {
    puts "change: [$net getName] has no load left and is removed"
    [driver_of $net] disconnect
    odb::dbNet_destroy $net
  } else {
    lappend rerouted [$net getName]
  }
}
global_route -end_incremental
puts "change: [llength $rerouted] nets rerouted"
set listing [open $build_dir/reports/change_nets.txt w]
puts $listing [join [lsort $rerouted] \n]
close $listing

estimate_parasitics -global_routing
report_stage 6_change_global_route
write_db $build_dir/6_change_global_route.odb

if {[info exists ::env(CHANGE_STOP)] && $::env(CHANGE_STOP) eq "global_route"} {
  exit
}

# detailed route of the changed nets, then the antenna check
detailed_route -output_drc $build_dir/reports/change_drc.rpt
check_antennas -report_file $build_dir/reports/change_antenna.rpt
global_connect

extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules -for_timing
report_stage 5_final
write_verilog $build_dir/5_final.v
save_stage 5_final
