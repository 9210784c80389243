# Antenna partition floorplan

source flow/lib/common.tcl
source flow/lib/scan.tcl

read_views
read_verilog $synth_netlist
link_design $design
read_constraints

initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site $site
make_cell_tracks

# banks
# Tone banks stand in a row along the outer long edge with their pins facing
# down into the band, the accumulator banks mirrored along the spine edge.
# Both rows start at the outer short edge, leaving the inner end free.
lassign $core_box core_left core_bottom core_right core_top
set bank_pitch [expr {416.64 + $bank_gap}]
set bank_height 191.34
set tone_banks [lsort [lmap inst [macros_of RM_IHPSG13_1P_512x32_c2_bm_bist] {
  if {![string match *tone* [$inst getName]]} continue
  $inst getName
}]]
set accumulator_banks [lsort [lmap inst [macros_of RM_IHPSG13_1P_512x32_c2_bm_bist] {
  if {![string match *acc* [$inst getName]]} continue
  $inst getName
}]]
if {[llength $tone_banks] != 3 || [llength $accumulator_banks] != 3} {
  error "floorplan: expected three tone and three accumulator banks, found $tone_banks $accumulator_banks"
}
foreach name $tone_banks column {0 1 2} {
  set x [expr {$core_left + $column * $bank_pitch}]
  place_macro -macro_name $name -location [list $x [expr {$core_top - $bank_height}]] -orientation R0 -exact
}
foreach name $accumulator_banks column {0 1 2} {
  set x [expr {$core_left + $column * $bank_pitch}]
  place_macro -macro_name $name -location [list $x $core_bottom] -orientation MX -exact
}
foreach inst [macros_of RM_IHPSG13_1P_512x32_c2_bm_bist] {
  $inst setPlacementStatus FIRM
}
cut_rows -halo_width_x [lindex $bank_halo 0] -halo_width_y [lindex $bank_halo 1]

# pin field
# Every port sits in one field at the inner end of the spine edge, which the
# top turns to face the die centre. Buses keep their bit order.
set field "bottom:[join $pin_field -]"
set_io_pin_constraint -region $field -pin_names [get_ports *]
foreach bus {in_data in_action rd_carrier rd_data job_carrier cfg_flush_shift cfg_product_shift scan_in scan_out} {
  set_io_pin_constraint -group -order -pin_names [get_ports $bus*]
}
place_pins -hor_layers Metal3 -ver_layers $pin_layer -min_distance 2 -min_distance_in_tracks

scan_swap $scan_enable

source flow/prd_ant/pdn.tcl

save_stage 1_floorplan
report_stage 1_floorplan
