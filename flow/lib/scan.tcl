# Scan insertion on the database: flop swap after the floorplan, stitch by location after placement

set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set scan_masters [dict values $scan_twins]

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# The swap keeps each register's name, so that equivalence checks still pair
# them with the RTL. The scan input stays open until the stitch.
proc scan_swap {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [port_net $enable_port]
  set count 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::scan_twins $master]} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $::scan_twins $master]] $name]
    foreach {pin net} $connections {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable
    incr count
  }
  puts "scan: $count registers swapped to scan flops"
  return $count
}

# Name of the clock port behind a register, through buffers, inverters and
# clock gates.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 32} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set next ""
    foreach pin {CLK A} {
      set iterm [$driver findITerm $pin]
      if {$iterm ne "NULL"} {
        set next [$iterm getNet]
        break
      }
    }
    if {$next eq ""} break
    set net $next
  }
  return ""
}

proc scan_registers {domain} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::scan_masters} continue
    if {[clock_root $inst] eq $domain} {
      lappend found $inst
    }
  }
  return $found
}

# Snake order over horizontal bands, west to east then back.
proc snake_order {insts band_height} {
  set band_units [database_units $band_height]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_units}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap entry $ordered { lindex $entry 2 }]
}

# Stitches the registers of one clock domain into chains of equal length,
# each a run of the snake order, from scan_in[k] to scan_out[k]. A chain
# never ends on a synchronizer's first stage, which would make the scan
# output a second unsynchronized crossing.
proc scan_stitch {domain chains first_stages band_height} {
  set registers [snake_order [scan_registers $domain] $band_height]
  set total [llength $registers]
  if {$total < [llength $chains]} {
    error "scan: $total registers on $domain for [llength $chains] chains"
  }
  set start 0
  set index 0
  foreach chain $chains {
    incr index
    set end [expr {$index * $total / [llength $chains]}]
    set members [lrange $registers $start [expr {$end - 1}]]
    set start $end
    foreach pattern $first_stages {
      if {[string match $pattern [[lindex $members end] getName]]} {
        set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
      }
    }

    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $members {
      set input [$inst findITerm SCD]
      $input disconnect
      $input connect $previous
      set previous [pin_net $inst Q]
    }
    connect_output "scan_out\[$chain\]" $previous
    puts "scan: chain $chain on $domain, [llength $members] registers"
  }
}

# Moves an output port onto a net, and drops the tie cell or port buffer that
# drove it before.
proc connect_output {port_name net} {
  set port [[ord::get_db_block] findBTerm $port_name]
  set old [$port getNet]
  if {$old eq $net} return
  $port disconnect
  $port connect $net
  if {$old eq "NULL"} return
  set drivers {}
  set loads 0
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$old getBTerms]] == 0} {
    foreach inst $drivers {
      if {[regexp {^sg13g2_(tie|buf_)} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $old
  }
}

# Joins a hardened block's chains straight to ports of the top.
proc scan_pass_through {inst_name first_chain chain_count} {
  set inst [[ord::get_db_block] findInst $inst_name]
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set top_chain [expr {$first_chain + $chain}]
    set input [$inst findITerm "scan_in\[$chain\]"]
    $input disconnect
    $input connect [port_net "scan_in\[$top_chain\]"]
    connect_output "scan_out\[$top_chain\]" [pin_net $inst "scan_out\[$chain\]"]
    puts "scan: chain $top_chain through $inst_name"
  }
}
