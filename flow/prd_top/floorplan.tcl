# Top floorplan

source flow/lib/common.tcl
source flow/lib/scan.tcl

read_views
read_verilog $synth_netlist
link_design $design
read_constraints

source flow/lib/spares.tcl
puts "spares: [hold_revision_cells] revision cells held"

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] -site $site
make_cell_tracks

# partitions
# Each copy is turned so that its pin field lies at the die centre, on the
# spine: u_ant0 north-west, u_ant1 north-east, u_ant2 south-west, u_ant3
# south-east.
set partitions [lmap inst [macros_of prd_ant] { $inst getName }]
set master [[ord::get_db] findMaster prd_ant]
if {abs([microns [$master getWidth]] - $partition_width) > 0.001 || abs([microns [$master getHeight]] - $partition_height) > 0.001} {
  error "floorplan: the partition abstract is [microns [$master getWidth]] x [microns [$master getHeight]] um, not $partition_width x $partition_height"
}
if {$partitions ne {u_ant0 u_ant1 u_ant2 u_ant3}} {
  error "floorplan: expected partitions u_ant0 to u_ant3, found $partitions"
}
place_macro -macro_name u_ant0 -location [list 0 $spine_top] -orientation R0 -exact
place_macro -macro_name u_ant1 -location [list $channel_right $spine_top] -orientation MY -exact
place_macro -macro_name u_ant2 -location [list 0 0] -orientation MX -exact
place_macro -macro_name u_ant3 -location [list $channel_right 0] -orientation R180 -exact

# report queue
# The FIFO lies at the east end of the spine against the northern row, its
# pin edge facing down into the spine.
set fifo [lindex [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist] 0]
set fifo_x [expr {floor(($die_width - $fifo_east_gap - $fifo_width) / $site_width) * $site_width}]
place_macro -macro_name [$fifo getName] -location [list $fifo_x [expr {$spine_top - $fifo_height}]] -orientation R0 -exact

foreach inst [concat [macros_of prd_ant] [macros_of RM_IHPSG13_2P_256x32_c2_bm_bist]] {
  $inst setPlacementStatus FIRM
}

# keep-outs
# Rows stop one row and one site short of the partitions, whose abstracts
# block Metal1 over their whole outline, so that the top's rails stay clear.
# The FIFO also keeps a band below its pins free for pin access.
cut_rows -halo_width_x [lindex $partition_halo 0] -halo_width_y [lindex $partition_halo 1]
trim_rows $row_box
lassign $fifo_halo halo_x halo_y
set fifo_box [$fifo getBBox]
create_blockage -region [list [expr {[microns [$fifo_box xMin]] - $halo_x}] [expr {[microns [$fifo_box yMin]] - $halo_y}] \
  [expr {min([microns [$fifo_box xMax]] + $halo_x, $die_width)}] [microns [$fifo_box yMax]]]

# The channels carry the APB, clock, reset and test wires to the spine, and
# logic placed there fills the tracks at their mouths. They keep room for
# port buffers and repeaters only.
# Each channel's spare island, half way along it, stands in a gap of the
# blockage.
set south_island_y [expr {$partition_height / 2}]
set north_island_y [expr {$spine_top + $partition_height / 2}]
foreach {bottom top island_y} [list 0 $spine_bottom $south_island_y $spine_top $die_height $north_island_y] {
  create_blockage -region [list $channel_left $bottom $channel_right [expr {$island_y - 3.78}]] -max_density $channel_density
  create_blockage -region [list $channel_left [expr {$island_y + $channel_island_height}] $channel_right $top] \
    -max_density $channel_density
}

# pins
# Samples and frame strobe on the west end of the spine, reports on the east
# end below the FIFO, APB, clocks and resets up the south channel, test ports
# down the north channel. The ports keep the places of release 1.3, which the
# chip's wiring follows.
source flow/prd_top/pins.tcl

scan_swap $scan_enable

# spare islands
# Seven islands in each of two rows along the spine, and one in the middle of
# each channel. Northern islands that would reach the FIFO's keep-out stand
# below it. The two nearest the south channel's mouth, where the APB bridge
# sits, carry pclk flops.
set fifo_box [$fifo getBBox]
set fifo_keepout_x [expr {[microns [$fifo_box xMin]] - $halo_x - $spare_island_width}]
set fifo_keepout_y [expr {[microns [$fifo_box yMin]] - $halo_y - $spare_island_clearance}]
set centres {}
foreach row {0.25 0.75} {
  for {set column 0} {$column < 7} {incr column} {
    set x [expr {($column + 0.5) * $die_width / 7}]
    set y [expr {$spine_bottom + $row * $spine_height}]
    if {$x - $spare_island_width / 2 > $fifo_keepout_x && $y > $fifo_keepout_y} {
      set y $fifo_keepout_y
    }
    lappend centres $x $y $spare_island_width
  }
}
set channel_centre [expr {($channel_left + $channel_right) / 2}]
set channel_island_width [expr {$channel_width - 2 * [lindex $partition_halo 0] - 1.0}]
lappend centres $channel_centre $north_island_y $channel_island_width
lappend centres $channel_centre $south_island_y $channel_island_width

set apb_distance {}
set index 0
foreach {x y width} $centres {
  lappend apb_distance [list $index [expr {hypot($x - $channel_centre, $y - $spine_bottom)}]]
  incr index
}
set pclk_islands [lmap entry [lrange [lsort -real -index 1 $apb_distance] 0 1] { lindex $entry 0 }]

set enable [port_net $scan_enable]
set index 0
foreach {x y width} $centres {
  set clock [expr {$index in $pclk_islands ? "pclk" : "clk"}]
  spare_island spare_$index [expr {$x - $width / 2}] $y $width $clock $enable
  incr index
}
puts "spares: $index islands, pclk flops on spare_[join $pclk_islands { and spare_}]"

# spare pins of the partitions
# A tie-low cell just inside the spine beside each copy's pin field drives
# its spare inputs. Its spare outputs end on the nearest island.
foreach partition [macros_of prd_ant] {
  set name [$partition getName]
  set box [[$partition findITerm "spare_in\[0\]"] getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set y [expr {$y < ($spine_bottom + $spine_top) / 2 ? $y + $spare_tie_inset : $y - $spare_tie_inset}]
  set tie [dict get [pack_fixed [list spare_tie_$name sg13g2_tielo] $x $y 2.0] spare_tie_$name]
  set low [odb::dbNet_create [ord::get_db_block] spare_tie_${name}_low]
  [$tie findITerm L_LO] connect $low
  foreach bit {0 1 2 3} {
    set input [$partition findITerm "spare_in\[$bit\]"]
    $input disconnect
    $input connect $low
  }
  $tie setDoNotTouch 1

  set outputs [lmap bit {0 1 2 3} { pin_net $partition "spare_out\[$bit\]" }]
  set nearest ""
  set best 1e9
  set index 0
  foreach {cx cy width} $centres {
    set distance [expr {hypot($cx - $x, $cy - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest spare_$index
    }
    incr index
  }
  end_on_island $nearest $outputs
  puts "spares: $name ties its spare inputs and ends its spare outputs on $nearest"
}
puts "spares: [hold_spare_nets] nets held"

source flow/prd_top/pdn.tcl

save_stage 1_floorplan
report_stage 1_floorplan
