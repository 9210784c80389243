# Top scan chains

# The partition's chains, scan_in[k] to scan_out[k], as its routed netlist
# holds them.
set partition_chain_lengths {}
set chain_file [open build/prd_ant/scan_chains.txt]
foreach line [split [string trim [read $chain_file]] \n] {
  lassign $line word chain length
  if {$word ne "chain" || $chain != [llength $partition_chain_lengths] || ![string is integer -strict $length]} {
    error "scan: unreadable line '$line' in build/prd_ant/scan_chains.txt"
  }
  lappend partition_chain_lengths $length
}
close $chain_file
if {[llength $partition_chain_lengths] != 4} {
  error "scan: [llength $partition_chain_lengths] partition chains in build/prd_ant/scan_chains.txt"
}
puts "scan: partition chains of $partition_chain_lengths registers"
set lockup_cell sg13g2_dllrq_1
set tie_cell sg13g2_tiehi

# Partition p brings its chains in and out on scan_in and scan_out[4p+7:4p+4].
# Each runs on through a lockup latch and a segment of the top's clk
# registers, so that the top's three own chains and the sixteen through the
# partitions all come out the same length. Segments are taken in this order
# from west to east, those of the western partitions first, and the top's
# own chains take the two ends of the spine.
set chain_order {0 4 5 6 7 12 13 14 15 8 9 10 11 16 17 18 19 1 2}
set partition_of_chain {}
foreach partition {u_ant0 u_ant1 u_ant2 u_ant3} first_chain {4 8 12 16} {
  for {set inner 0} {$inner < [llength $partition_chain_lengths]} {incr inner} {
    dict set partition_of_chain [expr {$first_chain + $inner}] [list $partition $inner]
  }
}

# Orders registers in upright bands, south to north and back, west to east.
# Across the spine this keeps a segment of 200 registers within about 90 um.
proc column_order {insts band_width} {
  set band_units [database_units $band_width]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$x / $band_units}]
    lappend keyed [list $band [expr {$band % 2 ? -$y : $y}] $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap entry $ordered { lindex $entry 2 }]
}

proc chain_registers {previous members} {
  foreach inst $members {
    set input [$inst findITerm SCD]
    $input disconnect
    $input connect $previous
    set previous [pin_net $inst Q]
  }
  return $previous
}

# A negative-level latch on the partition's scan output, clocked with the
# top's registers. It holds the partition's bit through the high phase, so
# that a top clock that comes later than the partition's own tree still
# shifts the right bit. Its reset is tied off.
proc lockup_latch {chain partition pin} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set latch [odb::dbInst_create $block [$db findMaster $::lockup_cell] scan_lockup_$chain]
  set tie [odb::dbInst_create $block [$db findMaster $::tie_cell] scan_lockup_tie_$chain]
  set data_net [pin_net $partition $pin]
  set box [[$partition findITerm $pin] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inward [database_units 10]
  set y [expr {$y < [database_units [expr {($::spine_bottom + $::spine_top) / 2}]] ? $y + $inward : $y - $inward}]
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set tie_net [odb::dbNet_create $block scan_lockup_high_$chain]
  [$tie findITerm L_HI] connect $tie_net
  [$latch findITerm RESET_B] connect $tie_net
  [$latch findITerm D] connect $data_net
  [$latch findITerm GATE_N] connect [port_net clk]
  return [pin_net $latch Q]
}

# chain lengths
set registers [column_order [scan_registers clk] $scan_band]
set total [llength $registers]
foreach chain [dict keys $partition_of_chain] {
  incr total [lindex $partition_chain_lengths [lindex [dict get $partition_of_chain $chain] 1]]
}
set chain_count [llength $chain_order]
set targets {}
set index 0
foreach chain [lsort -integer $chain_order] {
  dict set targets $chain [expr {($index + 1) * $total / $chain_count - $index * $total / $chain_count}]
  incr index
}

# clk chains
set start 0
foreach chain $chain_order {
  set count [dict get $targets $chain]
  if {[dict exists $partition_of_chain $chain]} {
    lassign [dict get $partition_of_chain $chain] partition inner
    set count [expr {$count - [lindex $partition_chain_lengths $inner]}]
  }
  if {$count < 1} {
    error "scan: chain $chain would hold $count top registers"
  }
  set members [lrange $registers $start [expr {$start + $count - 1}]]
  incr start $count
  foreach pattern $scan_first_stages {
    if {[string match $pattern [[lindex $members end] getName]]} {
      set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    }
  }

  if {[dict exists $partition_of_chain $chain]} {
    set inst [[ord::get_db_block] findInst $partition]
    set input [$inst findITerm "scan_in\[$inner\]"]
    $input disconnect
    $input connect [port_net "scan_in\[$chain\]"]
    set previous [lockup_latch $chain $inst "scan_out\[$inner\]"]
    connect_output "scan_out\[$chain\]" [chain_registers $previous $members]
    puts "scan: chain $chain through $partition and [llength $members] registers on clk"
  } else {
    connect_output "scan_out\[$chain\]" [chain_registers [port_net "scan_in\[$chain\]"] $members]
    puts "scan: chain $chain on clk, [llength $members] registers"
  }
}
if {$start != [llength $registers]} {
  error "scan: $start of [llength $registers] clk registers stitched"
}

# pclk chain
scan_stitch pclk {3} $scan_first_stages $scan_band

global_connect
