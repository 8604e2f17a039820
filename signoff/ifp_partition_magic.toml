include = "signoff/ifp_partition.toml"
name = "ifp_partition"

[decks]
magic = true
