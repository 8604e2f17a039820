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

# merge buffer at the centre of the south edge, pins facing north
set buffer [find_macro RM_IHPSG13_2P_512x32* *u_merge*u_buffer*]
lassign [macro_size $buffer] buffer_width buffer_height
set buffer_x [expr {$centre - $buffer_width / 2}]
place_memory $buffer $buffer_x $design(buffer_channel) MX

# registration table at the east end beside the read port, pins facing north
set table [find_macro RM_IHPSG13_1P_256x16* *u_gather*u_reg_table*]
lassign [macro_size $table] table_width table_height
set table_x [expr {$width - $table_width - 120.0}]
place_memory $table $table_x $design(buffer_channel) MX

cut_rows -halo_width_x $design(halo) -halo_width_y $design(halo)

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
set_io_pin_constraint -pin_names [ports_matching m_axis_*] -region bottom:$buffer_x-$buffer_east
set_io_pin_constraint -pin_names [ports_matching reg_*] -region bottom:$register_west-[expr {$buffer_x - 100.0}]
set_io_pin_constraint -pin_names [ports_matching scan_* test_mode core_rst_n] -region bottom:$scan_west-[expr {$register_west - 100.0}]
place_pins -hor_layers {Metal3 Metal5} -ver_layers Metal2 -min_distance 0.84
