# Top placement

source flow/lib/common.tcl
source flow/lib/scan.tcl

open_stage 1_floorplan

global_placement -density $place_density -timing_driven

# scan chains
# The stitch gives every register a new net, which an incremental pass
# settles.
source flow/prd_top/scan.tcl
global_placement -incremental -density $place_density

# revision cells
source flow/lib/spares.tcl
place_revision_cells $revision_block_width

# repair and legalization
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -skip_pin_swap
remove_dead_logic
detailed_placement
improve_placement
check_placement

save_stage 2_place
report_stage 2_place
