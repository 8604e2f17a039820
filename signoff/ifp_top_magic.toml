include = "signoff/ifp_top.toml"
name = "ifp_top"
# Magic's full DRC rules, estimated at 1.5 to 8 hours at the top; patience 9
# gives every tool nine times its time-out
patience = 9

[decks]
magic = true
