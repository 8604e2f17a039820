set period [expr {0.48 * $kit(reserved_every)}]
set reserved_x [expr {0.48 * $kit(reserved_phase)}]

# TopMetal1 straps sit halfway between two reserved Metal4 tracks, and their
# via stacks down to Metal1 are two cuts wide, so that they keep clear of both. pdngen centres the first
# strap half a pitch into the core, and the offset moves it from there.
set strap_centre [expr {$reserved_x + $period / 2}]
set first [expr {$design(margin_x) + $design(strap_pitch) / 2}]
set offset [expr {fmod($strap_centre - $first + 100 * $period, $period)}]

define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $design(rail_width) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $design(strap_width) -pitch $design(strap_pitch) \
  -offset $offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# memories: their supply pins stand upright on Metal4 and are crossed by Metal5
define_pdn_grid -name memories -macro -cells {RM_IHPSG13_*} -halo {2 2} -voltage_domains CORE
add_pdn_stripe -grid memories -layer Metal5 -width $design(memory_strap_width) -pitch $design(memory_strap_pitch) -offset 4
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
