# Antenna partition settings by stage

set design prd_ant
set sdc_file constraints/prd_ant.sdc
set synth_netlist build/prd_ant/synth.v
set srams {RM_IHPSG13_1P_512x32_c2_bm_bist}
set block_lefs {}
set corners {slow fast}
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1}

# floorplan
# 3435 sites by 223 rows, so that the four copies and the spine between them
# stay on the top's row and site grid.
set die_width 1648.80
set die_height 842.94
# One row and ten sites of margin keep the partition's rails apart from the
# top's rows where the spine abuts.
set core_box [list 4.80 3.78 [expr {$die_width - 4.80}] [expr {$die_height - 3.78}]]
set bank_gap 2.88
set bank_halo {2.88 7.56}
set pin_layer Metal4
set pin_field [list [expr {$die_width - 300.0}] [expr {$die_width - 10.0}]]

# spare cells
# An island packs its 19 cells into two rows of at most 40 um. The one beside
# the pin field stands this far above the lowest row.
set spare_island_width 40.0
set spare_pin_island_height 15.0
# The spare pins take this much of the pin field's inner end.
set spare_pin_span 30.0

# power grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.20
set strap_pitch 75.60
set sram_strap_width 2.00
set sram_strap_pitch 10.08

# scan
set scan_enable scan_en
set scan_chains {0 1 2 3}
set scan_first_stages {*stage1*}
set scan_band 15.12

# placement
set place_density 0.70

# clock tree
set cts_buffers {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_max_skew 0.15
set hold_margin 0.10

# routing
# Release 1.2's islands moved the lanes, and sign-off then read a lane's
# multiplier path at 0.333 ns and a bank's write-data hold at 0.071 ns. The
# partition is therefore repaired once more on its extracted routes, as the
# top is, to these margins in the repair's own view.
set routed_setup_margin 0.55
set signal_layers Metal2-TopMetal1
set clock_layers Metal2-TopMetal1
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set antenna_diode sg13g2_antennanp
set protected_blocks {}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
