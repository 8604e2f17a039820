include = "signoff/ifp_partition.toml"
name = "ifp_partition"
# Magic's full DRC rules did not finish within the command's 60 minutes on the
# partition; patience 4 gives every tool four times its time-out
patience = 4

[decks]
magic = true
