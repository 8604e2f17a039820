# Sign-off's wire capacitance at each corner, as a factor on the kit's one
# extraction model, and the slack that the routed ECO aims for with it.
# Each corner is timed so, and what misses these margins is repaired on the
# routed database (flow/lib/eco_timing.tcl).
set design(cap_scale,slow) 1.12
set design(cap_scale,fast) 0.88
set eco(setup_margin) 0.05
set eco(hold_margin) 0.03

source $flow/lib/clock_layers.tcl
source $flow/lib/eco_timing.tcl
eco_repair_timing $eco(setup_margin) $eco(hold_margin)
