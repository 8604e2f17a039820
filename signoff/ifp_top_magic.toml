include = "signoff/ifp_top.toml"
name = "ifp_top"
# Magic's full DRC rules at the top, on the whole die flattened; patience 9
# gives every tool nine times its time-out
patience = 9

[decks]
magic = true
