# Spare-cell islands, spare-pin ties and revision cells

# One island, in the order in which its cells are packed into rows. The
# combinational spares take their inputs from the island's tie-low cell and
# leave their outputs open. Flops take the clock, the scan enable and the
# tie-high cell on their reset, and the stitch gives them their scan input.
set spare_island_cells {
  tie_low  sg13g2_tielo
  tie_high sg13g2_tiehi
  nand2_0  sg13g2_nand2_1
  nand2_1  sg13g2_nand2_1
  nor2_0   sg13g2_nor2_1
  nor2_1   sg13g2_nor2_1
  inv_0    sg13g2_inv_1
  inv_1    sg13g2_inv_1
  a21oi_0  sg13g2_a21oi_1
  a21oi_1  sg13g2_a21oi_1
  o21ai_0  sg13g2_o21ai_1
  o21ai_1  sg13g2_o21ai_1
  mux2     sg13g2_mux2_1
  xor2     sg13g2_xor2_1
  buf_4    sg13g2_buf_4
  diode_0  sg13g2_antennanp
  diode_1  sg13g2_antennanp
  flop_0   sg13g2_sdfrbpq_1
  flop_1   sg13g2_sdfrbpq_1
}

# The row that holds a point, and a site-aligned x in it.
proc row_at {x y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      return $row
    }
  }
  error "spares: no row at ([microns $x], [microns $y]) um"
}

# Places cells side by side into rows from a lower-left corner, at most
# width um wide, and fixes them there.
proc place_in_rows {insts x y width} {
  set left [database_units $x]
  set limit [expr {$left + [database_units $width]}]
  set row [row_at $left [database_units $y]]
  set origin [[$row getBBox] xMin]
  set step [[$row getSite] getWidth]
  set left [expr {$origin + (($left - $origin + $step - 1) / $step) * $step}]
  set cursor $left
  foreach inst $insts {
    set master [$inst getMaster]
    if {$cursor + [$master getWidth] > $limit && $cursor > $left} {
      set row [row_at $left [expr {[[$row getBBox] yMax] + 1}]]
      set cursor $left
    }
    set box [$row getBBox]
    if {$cursor + [$master getWidth] > [$box xMax]} {
      error "spares: [$inst getName] does not fit into row [$row getName]"
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $cursor [$box yMin]
    $inst setPlacementStatus FIRM
    incr cursor [$master getWidth]
  }
}

# Creates cells from name and master pairs and places them as above.
proc pack_fixed {cells x y width} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set placed {}
  foreach {name master_name} $cells {
    lappend placed $name [odb::dbInst_create $block [$db findMaster $master_name] $name]
  }
  place_in_rows [dict values $placed] $x $y $width
  return $placed
}

# Builds one island. Its lower-left corner is at (x, y) um, its flops run on
# clock_port.
proc spare_island {name x y width clock_port enable_net} {
  set block [ord::get_db_block]
  set cells {}
  foreach {cell master} $::spare_island_cells {
    lappend cells ${name}_$cell $master
  }
  set insts [pack_fixed $cells $x $y $width]

  set low [odb::dbNet_create $block ${name}_low]
  set high [odb::dbNet_create $block ${name}_high]
  [[dict get $insts ${name}_tie_low] findITerm L_LO] connect $low
  [[dict get $insts ${name}_tie_high] findITerm L_HI] connect $high

  # Flops are left free for the tree builder, every other cell is held.
  set clock [port_net $clock_port]
  dict for {cell inst} $insts {
    set master [[$inst getMaster] getName]
    if {$master eq "sg13g2_sdfrbpq_1"} {
      [$inst findITerm CLK] connect $clock
      [$inst findITerm RESET_B] connect $high
      [$inst findITerm D] connect $low
      [$inst findITerm SCE] connect $enable_net
      continue
    }
    if {[string match sg13g2_tie* $master] || $master eq "sg13g2_antennanp"} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
  }
  dict for {cell inst} $insts {
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
      $inst setDoNotTouch 1
    }
  }
  return $insts
}

# Inputs of an island's combinational spares that still sit on its tie-low
# cell, for a spare pin to end on.
proc free_spare_inputs {name} {
  set block [ord::get_db_block]
  set free {}
  foreach {cell master} $::spare_island_cells {
    if {![regexp {^(nand2|nor2|a21oi|o21ai|mux2|xor2|inv|buf)} $cell]} continue
    set inst [$block findInst ${name}_$cell]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getNet] getName] eq "${name}_low"} {
        lappend free $iterm
      }
    }
  }
  return $free
}

# Moves each net onto a free input of the island, taking it off the tie-low.
proc end_on_island {name nets} {
  set free [free_spare_inputs $name]
  if {[llength $free] < [llength $nets]} {
    error "spares: island $name has [llength $free] free inputs for [llength $nets] nets"
  }
  foreach net $nets iterm [lrange $free 0 [expr {[llength $nets] - 1}]] {
    set inst [$iterm getInst]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch 1
  }
}

# Holds the nets of every island, tie and spare pin once they are wired, so
# that repair and port buffering leave them as drawn.
proc hold_spare_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    set held 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] isDoNotTouch] && [string match spare_* [[$iterm getInst] getName]]} {
        set held 1
      }
    }
    if {$held} {
      $net setDoNotTouch 1
      incr count
    }
  }
  return $count
}

# Revision cells are held from the netlist on, so that the dead-logic sweep
# keeps the unused partner of each revision bit.
proc hold_revision_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *u_revision* [$inst getName]]} {
      $inst setDoNotTouch 1
      incr count
    }
  }
  return $count
}

# Puts the revision cells, each bit's pair side by side, in one block at the
# centre of the logic that reads them, which is the register read multiplexer.
proc place_revision_cells {width} {
  set pairs {}
  set x 0
  set y 0
  set loads 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {u_revision\\?\[(\d+)\\?\]} [$inst getName] -> bit]} continue
    dict lappend pairs $bit $inst
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} continue
      foreach sink [$net getITerms] {
        if {$sink eq $iterm} continue
        lassign [[$sink getInst] getLocation] sink_x sink_y
        incr x $sink_x
        incr y $sink_y
        incr loads
      }
    }
  }
  if {[dict size $pairs] != 16 || $loads < 16} {
    error "spares: [dict size $pairs] revision bits with $loads loads"
  }
  set ordered {}
  foreach bit [lsort -integer [dict keys $pairs]] {
    lappend ordered {*}[lsort -command compare_names [dict get $pairs $bit]]
  }
  place_in_rows $ordered [microns [expr {$x / $loads}]] [microns [expr {$y / $loads}]] $width
  puts "spares: revision cells at ([microns [expr {$x / $loads}]], [microns [expr {$y / $loads}]]) um beside $loads loads"
}
