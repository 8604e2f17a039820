# ifp_partition at the 130 MHz speed grade (specification, section "Speed grades")
# the static IR drop is fed at the points that scripts/ir_sources.tcl finds
include = ["signoff/ifp_partition.limits.toml", "signoff/ifp_partition_shared.toml", "signoff/ifp_partition_sources.toml"]
design = "designs/ifp_partition.json"

[[mode]]
name = "func"
sdc = ["constraints/ifp_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ifp_partition_shift.sdc"]
