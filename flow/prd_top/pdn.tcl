# Top power grid

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails, TopMetal1 straps and TopMetal2 straps
# TopMetal2 crosses the whole die and is the top's supply pin layer. The
# TopMetal1 straps stay in the spine and the channels.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}]
add_pdn_stripe -grid core -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch -offset [expr {$top_strap_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions
# Their supply pins are TopMetal1 straps, which the TopMetal2 straps cross.
define_pdn_grid -name partitions -macro -cells prd_ant -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# report queue
define_pdn_grid -name queue -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid queue -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch -offset 2.0
add_pdn_connect -grid queue -layers {Metal4 Metal5}
add_pdn_connect -grid queue -layers {Metal5 TopMetal1}

pdngen
