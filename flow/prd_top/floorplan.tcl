# Top floorplan

source flow/lib/common.tcl
source flow/lib/scan.tcl

read_views
read_verilog $synth_netlist
link_design $design
read_constraints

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
create_blockage -region [list $channel_left 0 $channel_right $spine_bottom] -max_density $channel_density
create_blockage -region [list $channel_left $spine_top $channel_right $die_height] -max_density $channel_density

# pins
# Samples and frame strobe on the west end of the spine, reports on the east
# end below the FIFO, APB, clocks and resets up the south channel, test ports
# down the north channel.
set west "left:[expr {$spine_bottom + 5}]-[expr {$spine_top - 5}]"
set east "right:[expr {$spine_bottom + 5}]-[expr {$spine_top - $fifo_height - 5}]"
set south "bottom:[expr {$channel_left + 2}]-[expr {$channel_right - 2}]"
set north "top:[expr {$channel_left + 2}]-[expr {$channel_right - 2}]"
set_io_pin_constraint -region $west -pin_names [get_ports {smp* frame_strobe}]
set_io_pin_constraint -region $east -pin_names [get_ports rpt_*]
set_io_pin_constraint -region $south -pin_names [get_ports {apb_* clk rst_n pclk presetn}]
set_io_pin_constraint -region $north -pin_names [get_ports {scan_* test_mode}]
foreach bus {smp0_data smp1_data smp2_data smp3_data rpt_data apb_paddr apb_pwdata apb_prdata} {
  set_io_pin_constraint -group -order -pin_names [get_ports $bus*]
}
# The channel ends hold 85 and 42 pins, so both upright layers are used.
place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -min_distance 1 -min_distance_in_tracks

scan_swap $scan_enable

source flow/prd_top/pdn.tcl

save_stage 1_floorplan
report_stage 1_floorplan
