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
# top turns to face the die centre, with the spare pins at the field's inner
# end. The ports keep the places of release 1.3, which the pin placer would
# otherwise move with each new netlist.
source flow/prd_ant/pins.tcl

scan_swap $scan_enable

# spare islands
# Four columns of two islands over the band between the bank rows, and four
# islands up the strip at the inner end, the lowest beside the pin field.
source flow/lib/spares.tcl
set band_left $core_left
set band_right 0
set band_bottom 0
set band_top $core_top
foreach inst [macros_of RM_IHPSG13_1P_512x32_c2_bm_bist] {
  set box [$inst getBBox]
  set band_right [expr {max($band_right, [microns [$box xMax]] + [lindex $bank_halo 0])}]
  if {[string match *acc* [$inst getName]]} {
    set band_bottom [expr {max($band_bottom, [microns [$box yMax]] + [lindex $bank_halo 1])}]
  } else {
    set band_top [expr {min($band_top, [microns [$box yMin]] - [lindex $bank_halo 1])}]
  }
}
set centres {}
foreach row {0.25 0.75} {
  foreach column {0.125 0.375 0.625 0.875} {
    lappend centres [expr {$band_left + $column * ($band_right - $band_left)}] \
      [expr {$band_bottom + $row * ($band_top - $band_bottom)}]
  }
}
set strip_centre [expr {($band_right + $core_right) / 2}]
set pin_island_centre [expr {[lindex $pin_field 1] - $spare_pin_span - $spare_island_width / 2}]
lappend centres $pin_island_centre [expr {$core_bottom + $spare_pin_island_height}]
foreach row {0.35 0.6 0.85} {
  lappend centres $strip_centre [expr {$core_bottom + $row * ($core_top - $core_bottom)}]
}
set enable [port_net $scan_enable]
set index 0
foreach {x y} $centres {
  spare_island spare_$index [expr {$x - $spare_island_width / 2}] $y $spare_island_width clk $enable
  incr index
}
puts "spares: $index islands"

# spare pins
# The spare inputs end on the island beside the pin field, and the island's
# tie-low cell drives the spare outputs. Each pin has a port buffer of its own
# in a row above the island. On the outputs the buffers also keep the tie
# net's load out of the partition's output capacitance.
set pin_island spare_8
set cells {}
foreach bit {0 1 2 3} {
  lappend cells spare_in_buffer_$bit sg13g2_buf_1 spare_out_buffer_$bit sg13g2_buf_1
}
set buffers [pack_fixed $cells [expr {$pin_island_centre - $spare_island_width / 2}] \
  [expr {$core_bottom + $spare_pin_island_height + 3 * 3.78}] $spare_island_width]
set block [ord::get_db_block]
set low [$block findNet ${pin_island}_low]
set buffered {}
foreach bit {0 1 2 3} {
  set buffer [dict get $buffers spare_in_buffer_$bit]
  [$buffer findITerm A] connect [port_net "spare_in\[$bit\]"]
  set net [odb::dbNet_create $block spare_in_buffer_${bit}_out]
  [$buffer findITerm X] connect $net
  lappend buffered $net

  set buffer [dict get $buffers spare_out_buffer_$bit]
  [$buffer findITerm A] connect $low
  set net [odb::dbNet_create $block spare_out_buffer_${bit}_out]
  [$buffer findITerm X] connect $net
  connect_output "spare_out\[$bit\]" $net
}
dict for {name buffer} $buffers {
  $buffer setDoNotTouch 1
}
end_on_island $pin_island $buffered
puts "spares: [hold_spare_nets] nets held"

source flow/prd_ant/pdn.tcl

save_stage 1_floorplan
report_stage 1_floorplan
