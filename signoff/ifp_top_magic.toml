include = "signoff/ifp_top.toml"
name = "ifp_top"
# Magic's full DRC rules at the top, with the partition (named by its passing
# run in the macro entry of signoff/ifp_top.toml) and the kit's SRAMs as black
# boxes: about two hours on release 3.0; patience 9 gives every tool nine
# times its time-out
patience = 9

[decks]
magic = true
