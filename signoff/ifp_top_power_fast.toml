include = "signoff/ifp_top.toml"
name = "ifp_top"
# the power check at the fast corner, beside the typical figure that the
# goal judges (specification, section "Power")

[power]
corner = "fast_1p32V_m40C"
