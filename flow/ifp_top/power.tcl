# TopMetal1 straps in the strip sit halfway between two reserved Metal4
# tracks with narrow via stacks, as in the partitions (design(strap_offset))
set offset $design(strap_offset)

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $design(rail_width) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $design(strap_width) -pitch $design(strap_pitch) -offset $offset
add_pdn_stripe -grid core -layer TopMetal2 -width $design(top_strap_width) -pitch $design(top_strap_pitch) \
  -offset [expr {$design(top_strap_pitch) / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions: their TopMetal1 supply pins meet the TopMetal2 straps
define_pdn_grid -name partitions -macro -cells {ifp_partition} -voltage_domains CORE
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

# Merge buffer: two groups of Metal5 straps near its south and north edges.
# VDDARRAY! covers only the upper three quarters of the macro, so the upper
# group joins it. The 140 um between them stay free for the buses that cross
# the macro.
define_pdn_grid -name buffer -macro -cells {RM_IHPSG13_2P_*} -halo {2 2} -voltage_domains CORE
add_pdn_stripe -grid buffer -layer Metal5 -width $design(memory_strap_width) -pitch 10.0 -offset 180.0 -number_of_straps 4
add_pdn_stripe -grid buffer -layer Metal5 -width $design(memory_strap_width) -pitch 10.0 -offset 20.0 -number_of_straps 2
add_pdn_connect -grid buffer -layers {Metal4 Metal5}
add_pdn_connect -grid buffer -layers {Metal5 TopMetal1}

define_pdn_grid -name memories -macro -cells {RM_IHPSG13_1P_*} -halo {2 2} -voltage_domains CORE
add_pdn_stripe -grid memories -layer Metal5 -width $design(memory_strap_width) -pitch $design(memory_strap_pitch) -offset 4
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
