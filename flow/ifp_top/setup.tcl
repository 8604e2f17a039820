set design(top) ifp_top
set views $::env(BUILD_DIR)/ifp_partition/views
set design(extra_lefs) [list $views/ifp_partition.lef]
foreach corner {slow typ fast} {
  set design(extra_libs,$corner) [list $views/ifp_partition_$corner.lib]
}

set design(site_width) 0.48
set design(row_height) 3.78

# Outline: four partitions of 955.2 x 1251.18 um along the north edge with
# channels of 38.4 um, and a strip of 87 rows along the south. Partitions
# start on multiples of 2.4 um, so that their reserved Metal4 tracks meet the
# top's. A margin of 14.4 um at the east edge brings the outline to 5:2. It
# stays at the east, because the TopMetal1 straps are set from the die's
# origin, and partitions moved east would put their via stacks in the
# channels on reserved tracks.
set design(partition_width) 955.2
set design(partition_height) 1251.18
set design(partition_channel) 38.4
set design(strip_height) [expr {87 * $design(row_height)}]
set design(margin_x) 0.0
set design(margin_y) 0.0
set design(margin_east) 14.4
set design(width) [expr {4 * $design(partition_width) + 3 * $design(partition_channel) + $design(margin_east)}]
set design(height) [expr {$design(strip_height) + $design(partition_height)}]

set design(halo) 8.0
set design(buffer_channel) 20.0
set design(buffer_gap) 16.0

# The stream pins run from under the merge buffer to this far past its east
# end, so that part of the stream leaves beside the macro rather than under it.
set design(stream_overhang) 300.0

# Both sensor pipeline stages stay in the west 300 um of the strip, so that
# the first stage's 132 nets stay short and the sensor_clk tree local. The
# placer ignores regions, so the cells are moved there after it.
set design(bands) [list {u_sensor_pipe.* u_sensor_reset_sync.*} 0.0 300.0]

set design(clock_port) core_clk
set design(port_table) "Top ports"
set design(east_pins_south_half) 1

set design(place_density) 0.70

# Spare groups on a grid over the strip, two rows of 26 (specification,
# Floorplan). The MUX4 cells serve a wide selection, such as one over the 64
# IDs, and the XOR2 cells comparisons of IDs or addresses; the ten groups
# within 300 um of the ID table carry both.
set design(spare_kinds) {
  sg13g2_mux4_1 3 sg13g2_mux2_1 1 sg13g2_xor2_1 2 sg13g2_a21oi_1 1 sg13g2_and2_1 2
  sg13g2_nand2_1 1 sg13g2_nor2_1 2 sg13g2_inv_1 2 sg13g2_buf_2 1 sg13g2_buf_4 1 sg13g2_sdfrbpq_1 1
}
set design(spare_area) [list 0.0 0.0 [expr {$design(width) - $design(margin_east)}] $design(strip_height)]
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
set design(memory_strap_width) 3.0
set design(memory_strap_pitch) 20.0
