# Top settings by stage

set design prd_top
set sdc_file constraints/prd_top.sdc
set synth_netlist build/prd_top/synth.v
set srams {RM_IHPSG13_2P_256x32_c2_bm_bist}
set block_lefs {prd_ant build/prd_ant/abstract/prd_ant.lef}
set corners {slow fast}
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1}

# floorplan
# Two partitions side by side with the 40 um channel between them, and two
# rows of them with the spine between.
set partition_width 1648.80
set partition_height 842.94
set channel_width 39.84
set spine_height 381.78
set die_width [expr {2 * $partition_width + $channel_width}]
set die_height [expr {2 * $partition_height + $spine_height}]
set spine_bottom $partition_height
set spine_top [expr {$partition_height + $spine_height}]
set channel_left $partition_width
set channel_right [expr {$partition_width + $channel_width}]
# The core equals the die, so that the partitions can sit on its edges, but
# rows keep one row and ten sites off the edge, which keeps rails and supply
# vias off the pins.
set row_box [list 4.80 3.78 [expr {$die_width - 4.80}] [expr {$die_height - 3.78}]]
set fifo_width 702.83
set fifo_height 136.97
set fifo_east_gap 0
set partition_halo {0.48 3.78}
set fifo_halo {2.88 7.56}
set channel_density 20

# spare cells
# Islands pack their 19 cells into rows at most 40 um wide. Those below the
# FIFO keep this clearance from its keep-out, and the partitions' spare-pin
# ties stand this far inside the spine.
set spare_island_width 40.0
set spare_island_clearance 20.0
set spare_tie_inset 10.0
# A channel island takes three rows, and the channel's blockage leaves four
# rows free for it.
set channel_island_height 15.12
# Four revision bits, each a tie-high and a tie-low cell, to a row
set revision_block_width 15.36

# power grid
set rail_width 0.44
set strap_width 2.20
set strap_pitch 75.60
set top_strap_width 4.00
set top_strap_pitch 75.60
set sram_strap_width 2.00
set sram_strap_pitch 10.08

# scan
set scan_enable scan_en
set scan_first_stages {*stage1*}
set scan_band 15.12

# placement
set place_density 0.70

# clock tree
set cts_buffers {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_max_skew 0.15
# Sign-off read 0.121 ns of hold at the fast corner with a margin of 0.10,
# below release 1.0's 0.132, on an APB data input.
set hold_margin 0.15

# routing
# The routed repair's own extraction read the combiner's longest path (the
# register file's shared carrier port, across the spine and back) 0.24 ns
# better than sign-off in release 1.2's first layout, so it repairs to 0.5.
set routed_setup_margin 0.5
set signal_layers Metal2-TopMetal2
set clock_layers Metal2-TopMetal2
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15 TopMetal2 0.15}
set antenna_diode sg13g2_antennanp
set protected_blocks {prd_ant}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
