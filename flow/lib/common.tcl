# Procs shared by every stage of the layout flow

set level $::env(FLOW_LEVEL)
set build_dir build/$level
file mkdir $build_dir/reports

# kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set corner_names {
  slow slow_1p08V_125C
  fast fast_1p32V_m40C
  typ  typ_1p20V_25C
}
# The SRAM views of the fast corner are characterized at -55 C.
set sram_corner_names {
  slow slow_1p08V_125C
  fast fast_1p32V_m55C
  typ  typ_1p20V_25C
}
set site CoreSite
set site_width 0.48

source flow/$level/setup.tcl

proc cell_liberty {corner} {
  return $::platform_dir/lib/sg13g2_stdcell_[dict get $::corner_names $corner].lib
}

proc sram_liberty {macro corner} {
  return $::sram_dir/lib/${macro}_[dict get $::sram_corner_names $corner].lib
}

proc block_liberty {name corner} {
  return build/$name/abstract/${name}_$corner.lib
}

proc read_views {{corners ""}} {
  if {$corners eq ""} {
    set corners $::corners
  }
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach macro $::srams {
    read_lef $::sram_dir/lef/$macro.lef
  }
  foreach {name lef} $::block_lefs {
    read_lef $lef
  }

  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner [cell_liberty $corner]
    foreach macro $::srams {
      read_liberty -corner $corner [sram_liberty $macro $corner]
    }
    foreach {name lef} $::block_lefs {
      read_liberty -corner $corner [block_liberty $name $corner]
    }
  }
}

proc read_constraints {} {
  read_sdc $::sdc_file
  source $::platform_dir/setRC.tcl
  # The platform sets the vias to a tenth of the technology LEF's resistance.
  # Sign-off extracts with the LEF's, so repair and extraction use it too.
  foreach {via ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    set_layer_rc -via $via -resistance [expr {$ohms / 1000.0}]
  }
  set_dont_use $::dont_use_cells
}

# Tracks on the cells' own pin grid, 0.48 um across and 0.42 um along the
# rows, so the core origin must sit on that grid. TopMetal1 keeps to width
# plus spacing (3.28 um), wider than the pitch that its LEF states.
proc make_cell_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

# Behind the clock tree the constraints are read with clock_tree_built set,
# so that port budgets count from the registers' mean clock arrival.
proc open_stage {stage {clocked 0} {corners ""}} {
  read_views $corners
  read_db $::build_dir/$stage.odb
  set ::clock_tree_built $clocked
  read_constraints
  if {$clocked} {
    set_propagated_clock [all_clocks]
  }
}

proc save_stage {stage} {
  write_db $::build_dir/$stage.odb
  write_def $::build_dir/$stage.def
}

proc report_stage {stage} {
  set report $::build_dir/reports/$stage.rpt
  report_worst_slack -max > $report
  report_worst_slack -min >> $report
  report_tns -max >> $report
  report_tns -min >> $report
  report_design_area >> $report
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} >> $report
  report_checks -path_delay min -group_path_count 5 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
  report_gating $::build_dir/reports/${stage}_gating.rpt
  puts "[file tail $report]: [exec head -4 $report]"
}

# Setup of every clock gate's enable against the gate's own, earlier clock
# edge, worst first.
proc report_gating {report} {
  set pins {}
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell ref_name] eq "sg13g2_slgcp_1"} {
      lappend pins [get_pins [get_full_name $cell]/GATE]
    }
  }
  set file [open $report w]
  puts $file "clock gates: [llength $pins]"
  close $file
  if {[llength $pins] > 0} {
    report_checks -path_delay max -to $pins -group_path_count 10 -endpoint_path_count 1 >> $report
  }
}

# Macro instances of one master.
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

# Shortens or removes the rows that leave a box, for a core that has to
# equal the die so that macros can sit on its edges.
proc trim_rows {box} {
  set block [ord::get_db_block]
  lassign [lmap value $box { database_units $value }] left bottom right top
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    set site [$row getSite]
    set step [$site getWidth]
    set first [expr {max([$bounds xMin], $left)}]
    set first [expr {[$bounds xMin] + (($first - [$bounds xMin] + $step - 1) / $step) * $step}]
    set last [expr {min([$bounds xMax], $right)}]
    set count [expr {($last - $first) / $step}]
    set name [$row getName]
    set orient [$row getOrient]
    set inside [expr {[$bounds yMin] >= $bottom && [$bounds yMax] <= $top && $count > 0}]
    if {$inside && $first == [$bounds xMin] && $count == [$row getSiteCount]} continue
    odb::dbRow_destroy $row
    if {$inside} {
      odb::dbRow_create $block $name $site $first [$bounds yMin] $orient HORIZONTAL $count $step
    }
  }
}

proc compare_names {first second} {
  string compare [$first getName] [$second getName]
}

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc database_units {value} {
  expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# An abstract carries too little antenna data to protect the gates behind
# it, so every input of a hardened block, and every gate that its outputs
# drive, gets a diode beside it. Legalization moves each diode to a row.
proc protect_block_pins {block_master diode_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $diode_master]
  set sites {}
  foreach inst [macros_of $block_master] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        lappend sites $net [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        continue
      }
      foreach sink [$net getITerms] {
        set gate [$sink getInst]
        if {![$sink isInputSignal] || [[$gate getMaster] isBlock]} continue
        lassign [$gate getLocation] x y
        lappend sites $net $x $y
      }
    }
  }
  set count 0
  foreach {net x y} $sites {
    set diode [odb::dbInst_create $block $master "block_diode_$count"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    # The spare pins' nets are held, but take their diodes like any other.
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $held
    incr count
  }
  puts "antenna: $count diodes beside the pins of $block_master"
}

# Repair can leave buffer chains whose far end lost its load when the scan
# stitch moved an output port, so every combinational cell whose outputs reach
# no pin or port is removed, the cells in front of it in the next pass.
proc remove_dead_logic {} {
  set block [ord::get_db_block]
  set removed 0
  while 1 {
    set dead {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isFiller] || [$master isEndCap] || [$master getType] ne "CORE"} continue
      if {[$master isSequential] || [$inst isDoNotTouch]} continue
      if {[regexp {dfr|dll|dlh|lgcp|sdf} [$master getName]]} continue
      set outputs 0
      set used 0
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        incr outputs
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
          set used 1
        }
      }
      if {$outputs > 0 && !$used} {
        lappend dead $inst
      }
    }
    if {[llength $dead] == 0} break
    foreach inst $dead {
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
    }
    incr removed [llength $dead]
  }
  puts "dead logic: $removed cells removed"
}
