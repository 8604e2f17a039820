include = "signoff/ifp_partition.toml"
name = "ifp_partition"
# the power check at the fast corner, beside the typical figure that the
# goal judges (specification, section "Power")

[power]
corner = "fast_1p32V_m40C"
