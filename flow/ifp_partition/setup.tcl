set design(top) ifp_partition
set design(extra_lefs) {}
foreach corner {slow typ fast} {
  set design(extra_libs,$corner) {}
}

set design(site_width) 0.48
set design(row_height) 3.78

# Outline: width in 2.4 um periods of the reserved Metal4 tracks, height in
# rows, set for 62% of the routed cell area without spares. The clock gates
# took that area from 440,280 to 432,017 um2 and 334 rows to 61.4%, so the
# height came down by three rows.
set design(width) [expr {398 * 2.4}]
set design(height) [expr {331 * $design(row_height)}]
set design(margin_x) 4.8
set design(margin_y) $design(row_height)

# rows stop this far from a memory; the pin side of each memory faces a band of logic
set design(halo) 8.0
set design(pin_channel) 40.0
set design(beat_band) 70.0
set design(lane_gap) 40.0

set design(pin_field) 260.0
set design(clock_port) core_clk
set design(port_table) "Partition ports"

# the derivative mirrors its south row about the x axis
set design(symmetry) X

set design(place_density) 0.70

# spare groups on a grid of 5 by 6 over the die (specification, Floorplan)
set design(spare_kinds) {
  sg13g2_mux4_1 1 sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_a21oi_1 1 sg13g2_and2_1 1
  sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 2 sg13g2_buf_2 1 sg13g2_sdfrbpq_1 1
}
set design(spare_area) [list 0.0 0.0 $design(width) $design(height)]
set design(spare_pitch) [list [expr {$design(width) / 5}] [expr {$design(height) / 6}]]
set design(spare_tie_fanout) 8
set design(spare_reach) 200.0
set design(kept_cells) {}
set design(bands) {}
set design(port_buffer) sg13g2_buf_4
set design(scan_enable) scan_en
set design(test_mode) test_mode
set design(scan_chains) {0 core_clk 1 core_clk 2 core_clk 3 core_clk}
set design(partition_chains) {}

# power grid
set design(rail_width) 0.44
set design(strap_width) 3.2
set design(strap_pitch) 48.0
set design(memory_strap_width) 3.0
set design(memory_strap_pitch) 20.0
