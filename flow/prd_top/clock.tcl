# Top clock tree

source flow/lib/common.tcl

open_stage 2_place

# The platform's clock wire estimate is about four times the resistance that
# extraction finds on Metal4 and Metal5, so the tree builder buffered long
# spans far too often. The tree is built on estimates from the extraction
# rules instead, and repair goes back to the platform's values after it.
# Both switches are the router's own commands and sit in its hook folder.
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)/tree_estimates.tcl
}

set block [ord::get_db_block]
set trunk_cell sg13g2_buf_16
set partition_driver sg13g2_buf_8
set setup_margin 0.2
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]

# Places a new cell on the row under a point, fixed, so that legalization
# leaves it where the trunk needs it.
proc place_clock_cell {name master x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set x_units [database_units $x]
  set y_units [database_units $y]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y_units < [$box yMin] || $y_units >= [$box yMax] || $x_units < [$box xMin] || $x_units >= [$box xMax]} continue
    set step [[$row getSite] getWidth]
    set width [[$inst getMaster] getWidth]
    set left [expr {[$box xMin] + (($x_units - $width / 2 - [$box xMin]) / $step) * $step}]
    set left [expr {max([$box xMin], min($left, [$box xMax] - $width))}]
    $inst setOrient [$row getOrient]
    $inst setLocation $left [$box yMin]
    $inst setPlacementStatus FIRM
    return $inst
  }
  error "clock: no row under $x $y for $name"
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc drive {inst input output} {
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
}

proc move_loads {from to} {
  foreach iterm [$from getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $to
    }
  }
}

# clk trunk
# clk enters at the foot of the south channel, which holds no cells, so the
# port's wire runs up the channel on the top metals to a root buffer at the
# channel mouth. All four partition clock pins lie within 400 um of it. The
# partitions' registers sit about 1.6 ns behind their pins, so they set the
# latency of the whole clock, and the trunk brings their pins as early as
# the die allows. The root drives one buffer beside each partition pin and a
# second root at the spine centre for the top's own tree, which the tree
# builder delays to meet the partitions.
set clk_net [[$block findBTerm clk] getNet]
set spine_center [expr {($spine_bottom + $spine_top) / 2}]
set clk_root [place_clock_cell clk_root $trunk_cell [expr {$die_width / 2}] [expr {$spine_bottom + 1.5 * $row_height}]]
set clk_spine [clock_net clk_spine]
set top_root [place_clock_cell clk_top_root $trunk_cell [expr {$die_width / 2}] $spine_center]
set clk_top [clock_net clk_top]
move_loads $clk_net $clk_top
drive $clk_root $clk_net $clk_spine
drive $top_root $clk_spine $clk_top
set trunk_cells [list clk_root clk_top_root]

# Each partition pin gets its own driver, so that the four arrive together
# with a sharp edge. Their insertion delay grows by about 0.05 ns with each
# 0.1 ns of slew at the pin.
foreach partition [macros_of prd_ant] {
  set pin [$partition findITerm clk]
  set box [$pin getBBox]
  set pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {[microns [$box yMin]] < $spine_center} {
    set driver_y [expr {[microns [$box yMax]] + 1.5 * $row_height}]
  } else {
    set driver_y [expr {[microns [$box yMin]] - 1.5 * $row_height}]
  }
  set driver [place_clock_cell clk_drive_[$partition getName] $partition_driver $pin_x $driver_y]
  set net [clock_net clk_[$partition getName]]
  $pin disconnect
  $pin connect $net
  drive $driver $clk_spine $net
  lappend trunk_cells [$driver getName]
}

global_connect
set_dont_touch $trunk_cells
# pclk runs up the same channel to a root that the tree builder places.
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)/trunk_layers.tcl
}
detailed_placement

# trees
# IHP cells allow a fanout of eight, so leaf clusters keep to that. The
# trunk's cells are kept, and the tree builder counts the partitions'
# insertion delay from their views.
clock_tree_synthesis -buf_list $cts_buffers -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -max_skew $cts_max_skew
report_cts -out_file $build_dir/reports/3_clock_tree.rpt
if {[info exists ::env(FLOW_HOOKS)]} {
  source $::env(FLOW_HOOKS)/repair_estimates.tcl
}

# Port budgets follow the tree, so the constraints are read again.
set clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

estimate_parasitics -placement
# A link's input register drove 302 fF once extracted, against the limit of
# 300 fF, so repair keeps 15% of each capacitance limit in hand.
repair_design -cap_margin 15
# Long nets behind small drivers read up to 0.25 ns better in the router's
# estimates than in extraction at the slow corner, so this repair keeps
# 0.2 ns in hand.
repair_timing -setup -skip_pin_swap -setup_margin $setup_margin
# Hold into the FIFO and the partitions needs margin beyond the estimate.
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

save_stage 3_clock
report_stage 3_clock
report_clock_skew >> $build_dir/reports/3_clock.rpt
report_clock_latency -include_internal_latency >> $build_dir/reports/3_clock.rpt
