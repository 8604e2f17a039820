include = "signoff/ifp_top_2x2.toml"
name = "ifp_top_2x2"
# Magic's full DRC rules at the derivative's top, with the partition (named
# by its passing run in the macro entry of signoff/ifp_top_2x2.toml) and the
# kit's SRAMs as black boxes; patience 9 gives every tool nine times its
# time-out
patience = 9

[decks]
magic = true
