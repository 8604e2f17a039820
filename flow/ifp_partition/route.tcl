set route(hold_margin) 0.1
# A memory clock leads its capture registers by at most this much on its
# own buffer, as the plan allows
set route(memory_leads) {* 0.5}
# Detailed routes cost the partition's deep paths up to 0.39 ns against the
# global routes' estimate at 140 MHz (the per-pixel sums), more than the
# routed ECO can win back by sizing, so repair on global routes keeps 0.3 ns
# in hand as at the top
set route(setup_margin) 0.3
set route(slew_margin) 10

# The layer adjustments that served other IHP blocks (0.65 on Metal2, 0.5 on
# Metal3) left 2,524 tracks of overflow here; the full capacity routes clean.
