# The slack that the routed ECO aims for, with each corner timed on its own
# wire capacitance as sign-off reads it; what misses is repaired on the
# routed database (flow/lib/eco_timing.tcl).
set eco(setup_margin) 0.05
set eco(hold_margin) 0.03

source $flow/lib/corners.tcl
source $flow/lib/clock_layers.tcl
source $flow/lib/eco_timing.tcl
eco_repair_timing $eco(setup_margin) $eco(hold_margin)
