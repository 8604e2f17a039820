set design(top) ifp_top
set abstract $::env(BUILD_DIR)/ifp_partition/abstract
set design(extra_lefs) [list $abstract/ifp_partition.lef]
foreach corner {slow typ fast} {
  set design(extra_libs,$corner) [list $abstract/ifp_partition_$corner.lib]
}

set design(site_width) 0.48
set design(row_height) 3.78

# Outline: four abutted partitions of 955.2 x 1292.76 um along the north edge
# and a strip of 66 rows along the south, which gives 5:2. Partitions start on
# multiples of 2.4 um, so that their reserved Metal4 tracks meet the top's.
set design(partition_width) 955.2
set design(partition_height) 1292.76
set design(partition_channel) 0.0
set design(strip_height) [expr {66 * $design(row_height)}]
set design(width) [expr {4 * $design(partition_width) + 3 * $design(partition_channel)}]
set design(height) [expr {$design(strip_height) + $design(partition_height)}]
set design(margin_x) 0.0
set design(margin_y) 0.0

set design(halo) 8.0
set design(buffer_channel) 14.0

set design(clock_port) core_clk

set design(place_density) 0.70
set design(port_buffer) sg13g2_buf_4
set design(scan_enable) scan_en
set design(scan_chains) {16 core_clk 17 core_clk 18 sensor_clk 19 reg_clk}

# power grid
set design(rail_width) 0.44
set design(strap_width) 3.2
set design(strap_pitch) 48.0
set design(top_strap_width) 10.0
set design(top_strap_pitch) 100.0
set design(memory_strap_width) 3.0
set design(memory_strap_pitch) 20.0
