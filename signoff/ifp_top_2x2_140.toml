# ifp_top_2x2, the derivative in two rows of two, at the 140 MHz speed
# grade, with the block's top's design file and constraints for that grade
# the static IR drop is fed at the points that scripts/ir_sources.tcl finds
name = "ifp_top_2x2_140"
include = ["signoff/ifp_top_2x2_140.limits.toml", "signoff/ifp_top_2x2_shared.toml", "signoff/ifp_top_2x2_sources.toml"]
design = "designs/ifp_top_140.json"

[[mode]]
name = "func"
sdc = ["constraints/ifp_top_func_140.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ifp_top_shift_140.sdc"]

[[macro]]
name = "ifp_partition"
lef = "$build/ifp_partition/views/ifp_partition.lef"
gds = "$build/ifp_partition/eco.gds"
lib = { slow = "$build/ifp_partition/views/ifp_partition_slow.lib", typical = "$build/ifp_partition/views/ifp_partition_typ.lib", fast = "$build/ifp_partition/views/ifp_partition_fast.lib" }
# the partition's own sign-off run at this grade, on the same GDS
report = "$build/signoff_runs/ifp_partition_140/report.json"
