# ifp_partition at the 140 MHz speed grade (specification, section "Speed grades")
# the static IR drop is fed at the points that scripts/ir_sources.tcl finds
name = "ifp_partition_140"
include = ["signoff/ifp_partition_140.limits.toml", "signoff/ifp_partition_shared.toml", "signoff/ifp_partition_sources.toml"]
design = "designs/ifp_partition_140.json"

[[mode]]
name = "func"
sdc = ["constraints/ifp_partition_func_140.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ifp_partition_shift_140.sdc"]
