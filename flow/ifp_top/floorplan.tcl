set width $design(width)
set height $design(height)
set strip $design(strip_height)
set centre [expr {$width / 2}]

# partitions west to east along the north edge, on the reserved track grid
set partitions [find_macros ifp_partition u_partition*]
if {[llength $partitions] != 4} {
  error "[llength $partitions] partitions found, expected four"
}
foreach partition $partitions {
  regexp {u_partition(\d+)} [$partition getName] -> index
  set x [snap [expr {$index * ($design(partition_width) + $design(partition_channel))}] 2.4]
  place_macro -macro_name [$partition getName] -location [list $x $strip] -orientation R0
  $partition setPlacementStatus FIRM
}

# The merge buffer stands at the centre of the strip against the partitions,
# pins facing south towards the stream pins. Facing north, its 380 pins and
# the merge logic shared a band with two partition pin fields, and global
# routing found 921 nets for 437 tracks there.
set buffer [find_macro RM_IHPSG13_2P_512x32* *u_merge*u_buffer*]
lassign [macro_size $buffer] buffer_width buffer_height
set buffer_x [expr {$centre - $buffer_width / 2}]
set buffer_y [expr {floor(($strip - $design(buffer_gap) - $buffer_height) / $design(row_height)) * $design(row_height)}]
place_memory $buffer $buffer_x $buffer_y R0

# The rows left between the buffer and the partitions can only be reached
# round the buffer, and a register that legalizing put there drove 389 fF.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
odb::dbBlockage_create $block [expr {round(($buffer_x - $design(halo)) * $dbu)}] \
  [expr {round(($buffer_y + $buffer_height) * $dbu)}] \
  [expr {round(($buffer_x + $buffer_width + $design(halo)) * $dbu)}] [expr {round($strip * $dbu)}]

# registration table at the east end beside the read port, pins facing north
set table [find_macro RM_IHPSG13_1P_256x16* *u_gather*u_reg_table*]
lassign [macro_size $table] table_width table_height
set table_x [expr {$width - $table_width - 120.0}]
place_memory $table $table_x $design(buffer_channel) MX

cut_rows -halo_width_x $design(halo) -halo_width_y $design(halo)

# The channels between partitions carry wires only. Cells placed there are
# reached from the strip alone, past the merge buffer.
foreach partition [lrange $partitions 0 end-1] {
  set box [$partition getBBox]
  odb::dbBlockage_create $block [$box xMax] [$box yMin] \
    [expr {[$box xMax] + round($design(partition_channel) * $dbu)}] [$box yMax]
}


proc ports_matching {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# sensor bus in on the west edge and out on the east beside the read port;
# stream under the merge buffer, register port, scan, clocks and resets south
set buffer_east [expr {$buffer_x + $buffer_width}]
set register_west [expr {$buffer_x - 700.0}]
set scan_west [expr {$register_west - 500.0}]
place_pin -pin_name $design(clock_port) -layer Metal2 -location [list [snap $centre 0.48] 0] -pin_size {0.26 0.8}
set_io_pin_constraint -pin_names [ports_matching sensor_in* sensor_clk sensor_rst_n] -region left:0-$strip
set_io_pin_constraint -pin_names [ports_matching m_axi_* sensor_out*] -region right:0-$strip
set_io_pin_constraint -pin_names [ports_matching m_axis_*] -region bottom:$buffer_x-[expr {$buffer_east + $design(stream_overhang)}]
set_io_pin_constraint -pin_names [ports_matching reg_*] -region bottom:$register_west-[expr {$buffer_x - 100.0}]
set_io_pin_constraint -pin_names [ports_matching scan_* test_mode core_rst_n] -region bottom:$scan_west-[expr {$register_west - 100.0}]
# The TopMetal1 straps' via stacks reach down to the rail at the south edge,
# so no pin is placed under a strap. VDD and VSS straps alternate every half
# pitch.
set excluded {}
set step [expr {$design(strap_pitch) / 2}]
for {set x [expr {$step + $design(strap_offset)}]} {$x < $width} {set x [expr {$x + $step}]} {
  lappend excluded -exclude bottom:[expr {$x - $design(strap_width)}]-[expr {$x + $design(strap_width)}]
}
place_pins -hor_layers {Metal3 Metal5} -ver_layers Metal2 -min_distance 0.84 {*}$excluded
