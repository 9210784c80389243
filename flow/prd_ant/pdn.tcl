# Antenna partition power grid

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails and TopMetal1 straps
# The straps are the partition's supply pins, which the top joins from its
# TopMetal2 straps.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# banks
# The banks bring VDD!, VDDARRAY! and VSS! out as upright Metal4 bars. Metal5
# straps at a 10 um pitch cross them and reach up to the TopMetal1 straps,
# since the shorter VDD! bars end 39 um above the pin edge.
define_pdn_grid -name banks -macro -cells RM_IHPSG13_1P_512x32_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid banks -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset 2.0
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers [list Metal5 $strap_layer]

pdngen
