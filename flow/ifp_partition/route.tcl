set route(hold_margin) 0.1
set route(setup_margin) 0.1
set route(slew_margin) 10

# The layer adjustments that served other IHP blocks (0.65 on Metal2, 0.5 on
# Metal3) left 2,524 tracks of overflow here; the full capacity routes clean.
