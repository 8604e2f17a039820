# The slack that the routed ECO aims for, with each corner timed on its own
# wire capacitance as sign-off reads it; what misses is repaired on the
# routed database (flow/lib/eco_timing.tcl). The shift mode's pass aims for
# the same hold margin.
set eco(setup_margin) 0.05
set eco(hold_margin) 0.03
