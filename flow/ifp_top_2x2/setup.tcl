set design(top) ifp_top
set views $::env(BUILD_DIR)/ifp_partition/views
set design(extra_lefs) [list $views/ifp_partition.lef]
foreach corner {slow typ fast} {
  set design(extra_libs,$corner) [list $views/ifp_partition_$corner.lib]
}

set design(site_width) 0.48
set design(row_height) 3.78

# Outline: two rows of two partitions of 955.2 x 1251.18 um, 38.4 um apart,
# with the top's strip between the rows. The north row stands in R0 and the
# south row is mirrored about the x axis, so that all four pin fields face
# the strip. Partitions start on multiples of 2.4 um, so that their reserved
# Metal4 tracks meet the top's.
set design(partition_width) 955.2
set design(partition_height) 1251.18
set design(partition_channel) 38.4
set design(strip_rows) 92
set design(strip_height) [expr {$design(strip_rows) * $design(row_height)}]
set design(strip_bottom) $design(partition_height)
set design(strip_top) [expr {$design(strip_bottom) + $design(strip_height)}]
set design(margin_x) 0.0
set design(margin_y) 0.0
set design(width) [expr {2 * $design(partition_width) + $design(partition_channel)}]
set design(height) [expr {2 * $design(partition_height) + $design(strip_height)}]

set design(halo) 8.0
set design(buffer_channel) 20.0
set design(buffer_gap) 16.0

# Both sensor pipeline stages stay in the west 300 um of the strip, so that
# the first stage's 132 nets stay short and the sensor_clk tree local. The
# placer ignores regions, so the cells are moved there after it.
set design(bands) [list {u_sensor_pipe.* u_sensor_reset_sync.*} 0.0 300.0]

# The steering register, which drives each beat to the four pin fields,
# stands against the merge buffer's east end (343 um east of the centre),
# within 250 um of the east column's fields and 720 um of the west's. Below
# the buffer, midway between all four, its 128 nets and the buffer's pins
# took global routing to 208% there.
set steering_x [expr {$design(width) / 2 + 351.0}]
set design(boxes) [list {u_gather.beat_data*} $steering_x [expr {$design(strip_bottom) + $design(halo)}] \
  [expr {$steering_x + 80.0}] [expr {$design(strip_top) - $design(halo)}]]

# The core reset's synchronizer stands in the middle of the strip, below the
# merge buffer, so that its release reaches both ends of the strip within a
# cycle. Beside its port at the west edge, the recovery check at the read
# port's registers, 1,900 um away, missed by 0.010 ns at 140 MHz.
set centre_x [expr {$design(width) / 2}]
lappend design(boxes) {u_core_reset_sync.*} [expr {$centre_x - 50.0}] [expr {$design(strip_bottom) + $design(halo)}] \
  [expr {$centre_x + 50.0}] [expr {$design(strip_bottom) + 60.0}]

set design(clock_port) core_clk
set design(port_table) "Derivative top ports"

# At 0.70 the strip beside the merge buffer's ends, where every west-east net
# passes, filled to the target and detailed routing did not close.
set design(place_density) 0.66

# spare groups on a grid over the strip (specification, section "Derivative
# outline"), with the block's mix
set design(spare_kinds) {
  sg13g2_mux4_1 3 sg13g2_mux2_1 1 sg13g2_xor2_1 2 sg13g2_a21oi_1 1 sg13g2_and2_1 2
  sg13g2_nand2_1 1 sg13g2_nor2_1 2 sg13g2_inv_1 2 sg13g2_buf_2 1 sg13g2_buf_4 1 sg13g2_sdfrbpq_1 1
}
set design(spare_area) [list 0.0 $design(strip_bottom) $design(width) $design(strip_top)]
set design(spare_pitch) [list 150.0 [expr {42 * $design(row_height)}]]
set design(spare_tie_fanout) 8
set design(spare_reach) 200.0
set design(kept_cells) {u_regport.u_core.u_revision.*}
set design(port_buffer) sg13g2_buf_4
set design(scan_enable) scan_en
set design(test_mode) test_mode
set design(scan_chains) {16 core_clk 17 core_clk 18 sensor_clk 19 reg_clk}
set design(partition_chains) {u_partition0 0 u_partition1 4 u_partition2 8 u_partition3 12}

# power grid
set design(rail_width) 0.44
set design(strap_width) 3.2
set design(strap_pitch) 48.0

# pdngen centres the first TopMetal1 strap half a pitch into the core, and the
# offset moves it to halfway between two reserved Metal4 tracks
set reserved_period [expr {0.48 * $kit(reserved_every)}]
set strap_centre [expr {0.48 * $kit(reserved_phase) + $reserved_period / 2}]
set design(strap_offset) [expr {fmod($strap_centre - $design(margin_x) - $design(strap_pitch) / 2 + 100 * $reserved_period, $reserved_period)}]
set design(top_strap_width) 10.0
set design(top_strap_pitch) 100.0

# The block's TopMetal2 straps cross the partition with VDD 46.14 um above
# its origin and every 100 um, and VSS halfway between, and the partition's
# fill keeps clear of them. The grid's straps fall on the same places over
# the mirrored south row, and those over the north row are moved onto them.
set design(partition_strap_phase) 46.14
set design(top_strap_offset) [expr {fmod($design(partition_height) - $design(partition_strap_phase), $design(top_strap_pitch))}]
set design(memory_strap_width) 3.0
set design(memory_strap_pitch) 20.0
