set width $design(width)
set strip_bottom $design(strip_bottom)
set strip_top $design(strip_top)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# partitions: north row in R0 and south row mirrored, even indices west
set partitions [find_macros ifp_partition u_partition*]
if {[llength $partitions] != 4} {
  error "[llength $partitions] partitions found, expected four"
}
foreach partition $partitions {
  regexp {u_partition(\d+)} [$partition getName] -> index
  set x [snap [expr {($index % 2) * ($design(partition_width) + $design(partition_channel))}] 2.4]
  if {$index < 2} {
    place_macro -macro_name [$partition getName] -location [list $x $strip_top] -orientation R0
  } else {
    place_macro -macro_name [$partition getName] -location [list $x 0.0] -orientation MX
  }
  $partition setPlacementStatus FIRM
}

# The merge buffer stands in the middle of the strip against the north row,
# pins facing south, between the west and east pin fields. Each partition's
# spectrum then runs about 500 um to it.
set buffer [find_macro RM_IHPSG13_2P_512x32* *u_merge*u_buffer*]
lassign [macro_size $buffer] buffer_width buffer_height
set buffer_x [expr {$width / 2 - $buffer_width / 2}]
set buffer_y [expr {$strip_bottom + floor(($design(strip_height) - $design(buffer_gap) - $buffer_height) / $design(row_height)) * $design(row_height)}]
place_memory $buffer $buffer_x $buffer_y R0

# The rows left between the buffer and the north row can only be reached
# round the buffer, so they are closed.
odb::dbBlockage_create $block [expr {round(($buffer_x - $design(halo)) * $dbu)}] \
  [expr {round(($buffer_y + $buffer_height) * $dbu)}] \
  [expr {round(($buffer_x + $buffer_width + $design(halo)) * $dbu)}] [expr {round($strip_top * $dbu)}]

# registration table at the east end beside the read port, pins facing north
set table [find_macro RM_IHPSG13_1P_256x16* *u_gather*u_reg_table*]
lassign [macro_size $table] table_width table_height
set table_x [expr {$width - $table_width - 120.0}]
place_memory $table $table_x [expr {$strip_bottom + $design(buffer_channel)}] MX

cut_rows -halo_width_x $design(halo) -halo_width_y $design(halo)

# The channels between the partitions of a row carry no cell or signal wire
# of the top's. Their rows go, and a placement blockage and routing
# obstructions up to Metal5 cover each. The grid's TopMetal1 straps run
# along them (flow/ifp_top_2x2/power.tcl).
set channel_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set channel_x0 [expr {round($design(partition_width) * $dbu)}]
set channel_x1 [expr {round(($design(partition_width) + $design(partition_channel)) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= round($strip_bottom * $dbu) || [$box yMin] >= round($strip_top * $dbu)
      || ([$box xMin] >= $channel_x0 && [$box xMax] <= $channel_x1)} {
    odb::dbRow_destroy $row
  }
}
foreach {y0 y1} [list 0.0 $strip_bottom $strip_top $design(height)] {
  set y0 [expr {round($y0 * $dbu)}]
  set y1 [expr {round($y1 * $dbu)}]
  odb::dbBlockage_create $block $channel_x0 $y0 $channel_x1 $y1
  foreach layer $channel_layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $channel_x0 $y0 $channel_x1 $y1
  }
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

# Ports on the strip's west and east edges only, in the groups of the
# interface's derivative table, south to north. The core clock enters in the
# middle of the west edge, where its trunk starts.
set low [expr {$strip_bottom + $design(halo)}]
set high [expr {$strip_top - $design(halo)}]
set span [expr {$high - $low}]
proc edge_range {from to} {
  global low span
  return [format "%.2f-%.2f" [expr {$low + $from * $span}] [expr {$low + $to * $span}]]
}
set middle [snap [expr {($strip_bottom + $strip_top) / 2}] $design(row_height)]
place_pin -pin_name $design(clock_port) -layer Metal3 -location [list 0 $middle] -pin_size {0.8 0.26}
set_io_pin_constraint -pin_names [ports_matching sensor_in* sensor_clk sensor_rst_n] -region left:[edge_range 0.0 0.38]
set west_scan [ports_matching core_rst_n scan_en test_mode]
set east_scan {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> - chain]} {
    if {$chain < 16 && ($chain / 4) % 2} {
      lappend east_scan [$bterm getName]
    } else {
      lappend west_scan [$bterm getName]
    }
  }
}
set_io_pin_constraint -pin_names $west_scan -region left:[edge_range 0.40 0.56]
set_io_pin_constraint -pin_names [ports_matching reg_*] -region left:[edge_range 0.58 0.78]
set_io_pin_constraint -pin_names [ports_matching m_axis_*] -region left:[edge_range 0.80 1.0]
set_io_pin_constraint -pin_names [ports_matching m_axi_*] -region right:[edge_range 0.0 0.56]
set_io_pin_constraint -pin_names [ports_matching sensor_out*] -region right:[edge_range 0.58 0.92]
set_io_pin_constraint -pin_names $east_scan -region right:[edge_range 0.94 1.0]
place_pins -hor_layers {Metal3 Metal5} -ver_layers Metal2 -min_distance 0.84 \
  -exclude top:* -exclude bottom:* -exclude left:0-$low -exclude left:$high-$design(height) \
  -exclude right:0-$low -exclude right:$high-$design(height)
