set width $design(width)
set height $design(height)
set centre [expr {$width / 2}]

# corner-turn banks stacked in the south half, pins facing the beat logic between them
set bank_a [find_macro RM_IHPSG13_1P_512x64* *u_corner_turn*u_bank_a*]
set bank_b [find_macro RM_IHPSG13_1P_512x64* *u_corner_turn*u_bank_b*]
lassign [macro_size $bank_a] bank_width bank_height
set x [expr {$centre - $bank_width / 2}]
set y $design(pin_channel)
place_memory $bank_a $x $y MX
set y [expr {$y + $bank_height + $design(beat_band)}]
place_memory $bank_b $x $y R0
set top_of_banks [expr {$y + $bank_height}]

# window table between the corner turn and the lanes, pins facing the lanes
set table [find_macro RM_IHPSG13_1P_256x16* *u_window*]
lassign [macro_size $table] table_width table_height
set table_y [expr {$top_of_banks + $design(lane_gap) / 2}]
place_memory $table [expr {$centre - $table_width / 2}] $table_y MX

# each lane's transform banks face each other across the lane's logic
set lane_bottom [expr {$table_y + $table_height + $design(lane_gap)}]
set lanes [llength [find_macros RM_IHPSG13_1P_256x32* "*u_lane*u_bank0*"]]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set bank0 [find_macro RM_IHPSG13_1P_256x32* "*g_lane?$lane?.u_lane*u_bank0*"]
  set bank1 [find_macro RM_IHPSG13_1P_256x32* "*g_lane?$lane?.u_lane*u_bank1*"]
  lassign [macro_size $bank0] lane_width lane_height
  set x [expr {($lane + 0.5) * $width / $lanes - $lane_width / 2}]
  place_memory $bank0 $x $lane_bottom MX
  set y [expr {$height - $design(margin_y) - $design(halo) - $lane_height}]
  place_memory $bank1 $x $y R0
}

cut_rows -halo_width_x $design(halo) -halo_width_y $design(halo)

# one pin field at the centre of the south edge, the clock in its middle
place_pin -pin_name $design(clock_port) -layer Metal2 -location [list [snap $centre 0.48] 0] -pin_size {0.26 0.8}
set others {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getName] ne $design(clock_port) && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
    lappend others [$bterm getName]
  }
}
set field_west [expr {$centre - $design(pin_field) / 2}]
set field_east [expr {$centre + $design(pin_field) / 2}]
set_io_pin_constraint -pin_names $others -region bottom:$field_west-$field_east
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 0.96
